source flow/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)

# Without the GUI the display controls are fixed, so the picture shows every layer.
save_image -resolution 4 $::env(PNG)
