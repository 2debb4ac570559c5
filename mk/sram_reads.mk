# SRAM READS
# Read paths of every SRAM macro, one corner a session. The released layout is timed from its DEF in OpenROAD on
# sign-off's parasitics at both grades, and the 150 MHz grade's clock tree and global route databases in the router
# on its estimates. SRAM_STAGES holds that grade's stage folders.
SRAM_RELEASE ?= /var/cache/dcu-release-22e4ea5
SRAM_STAGES ?= build/dcu_150
SRAM_READS_DIR := build/sram_reads
SRAM_SIGNOFF := $(SRAM_RELEASE)/build/signoff/dcu
SRAM_RELEASE_DEF := $(SRAM_RELEASE)/build/dcu/final/dcu.def
sram_spef_slow := $(SRAM_SIGNOFF)/parasitics/slow_1p08V_125C.spef
sram_spef_fast := $(SRAM_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
sram_corners := slow fast
sram_tables = $(foreach corner,$(sram_corners),$(SRAM_READS_DIR)/$(1)/$(corner).tsv)
sram_release_135 := $(call sram_tables,release_135)
sram_release_150 := $(call sram_tables,release_150)
sram_grt_135 := $(call sram_tables,grt_135)
sram_cts_150 := $(call sram_tables,cts_150)
sram_grt_150 := $(call sram_tables,grt_150)

.PHONY: sram-reads sram-reads-release sram-reads-150 sram-reads-check

sram-reads: sram-reads-release sram-reads-check sram-reads-150

# The release's own global route database at 135 MHz shows how far the router's estimates stand from sign-off's
# read slacks.
sram-reads-release: $(sram_release_135) $(sram_release_150) $(sram_grt_135)

sram-reads-150: $(sram_cts_150) $(sram_grt_150)

# $(call sram_reads,TOOL,DESIGN,PARASITICS,SDC,CORNER)
sram_reads = @mkdir -p $(@D) && rm -f $@ && \
  DESIGN=$(2) PARASITICS=$(3) SDC=$(4) CORNER=$(5) OUT=$(basename $@) $(1) -no_init -exit scripts/sram_reads.tcl \
  > $(basename $@).log 2>&1; \
  status=$$?; \
  grep -E "^(database|clk_core|FAIL)" $(basename $@).log; \
  sed -n '/^macro /,/^$$/p' $(basename $@).log; \
  test $$status -eq 0 -a -s $@ || { echo "FAIL: no table from $(basename $@).log"; exit 1; }

# Static pattern rules, so that a missing database stops make. With a plain pattern rule make passes over the rule
# and keeps an older table. The released DEF is timed in OpenROAD, whose read slacks equal sign-off's, where the
# router's came out 5 ps lower.
$(sram_release_135): $(SRAM_READS_DIR)/release_135/%.tsv: scripts/sram_reads.tcl constraints/func.sdc $(SRAM_RELEASE_DEF)
	$(call sram_reads,$(OPENROAD),$(SRAM_RELEASE_DEF),$(sram_spef_$*),constraints/func.sdc,$*)

$(sram_release_150): $(SRAM_READS_DIR)/release_150/%.tsv: scripts/sram_reads.tcl constraints/func_150.sdc $(SRAM_RELEASE_DEF)
	$(call sram_reads,$(OPENROAD),$(SRAM_RELEASE_DEF),$(sram_spef_$*),constraints/func_150.sdc,$*)

$(sram_grt_135): $(SRAM_READS_DIR)/grt_135/%.tsv: scripts/sram_reads.tcl constraints/func.sdc $(SRAM_RELEASE)/build/dcu/grt/dcu.odb
	$(call sram_reads,$(ROUTER),$(SRAM_RELEASE)/build/dcu/grt/dcu.odb,global_routing,constraints/func.sdc,$*)

$(sram_cts_150): $(SRAM_READS_DIR)/cts_150/%.tsv: scripts/sram_reads.tcl constraints/func_150.sdc $(SRAM_STAGES)/cts/dcu.odb
	$(call sram_reads,$(ROUTER),$(SRAM_STAGES)/cts/dcu.odb,placement,constraints/func_150.sdc,$*)

$(sram_grt_150): $(SRAM_READS_DIR)/grt_150/%.tsv: scripts/sram_reads.tcl constraints/func_150.sdc $(SRAM_STAGES)/grt/dcu.odb
	$(call sram_reads,$(ROUTER),$(SRAM_STAGES)/grt/dcu.odb,global_routing,constraints/func_150.sdc,$*)

# The slow corner at 135 MHz against sign-off's own endpoint list and setup report.
sram-reads-check: $(SRAM_READS_DIR)/release_135/slow.tsv
	python3 scripts/sram_reads_compare.py --registers $(SRAM_READS_DIR)/release_135/slow.registers.tsv \
	  --timing $(SRAM_SIGNOFF)/timing/func/slow_1p08V_125C
