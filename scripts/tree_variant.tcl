switch $::env(TREE_VARIANT) {
  flow {}
  platform_rc {
    source $platform_dir/setRC.tcl
  }
  no_read_back {
    set taken 0
    foreach inst [$block getInsts] {
      foreach prefix {
        u_core.u_pred_x.reg_answer u_core.u_pred_y.reg_answer u_core.u_reg_file.local_pending
        u_core.u_reg_file.read_id u_core.u_reg_file.local_value u_core.u_corr.u_settings.read_pending
      } {
        if {[string match $prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
          [$inst findITerm CLK] disconnect
          incr taken
        }
      }
    }
    puts "read-back registers off the tree: $taken"
  }
  default {
    puts "FAIL: unknown TREE_VARIANT $::env(TREE_VARIANT)"
    exit 1
  }
}
puts "tree variant $::env(TREE_VARIANT)"
