# BASE LAYOUT OF RELEASE 1.1
# Release 1.2 is a metal-only change of the layout that release 1.1 taped out. That layout is rebuilt here from
# commit f92aee0's own files, with its flow and settings, and must equal the final DEF of run release_f92aee0,
# whose digest is below.
BASE_COMMIT := f92aee0e84e2689158eff72248ea1c9b8b574cfa
BASE_DEF_SHA256 := e573cdc76d95f5805a10d19b9d4323df27f04ac3862118a13155ee1d6b415e5e
BASE_DIR := build/base
BASE_SOURCE := $(BASE_DIR)/source
BASE_LAYOUT := $(BASE_SOURCE)/build/dcu

.PHONY: base
base: $(BASE_DIR)/base.sha256

# The export needs the full history. A shallow clone stops here rather than build some other base.
$(BASE_SOURCE)/Makefile:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { \
	  echo "base: commit $(BASE_COMMIT) (release 1.1) is not in this clone's history."; \
	  echo "base: a shallow clone lacks it; run 'git fetch --unshallow' or clone without --depth."; \
	  exit 1; }
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)

# The base's own make decides what to redo, so it is always called. It runs without this make's command-line
# variables, which belong to the current flow. The digest file changes only when the base does.
$(BASE_DIR)/base.sha256: $(BASE_SOURCE)/Makefile FORCE
	cd $(BASE_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL $(MAKE) final \
	  > $(abspath $(BASE_DIR))/make_final.log 2>&1 || { rm -f $@; tail -n 30 $(BASE_DIR)/make_final.log; exit 1; }
	@digest=$$(sha256sum < $(BASE_LAYOUT)/final/dcu.def | cut -d' ' -f1); \
	if [ "$$digest" != "$(BASE_DEF_SHA256)" ]; then rm -f $@; \
	  echo "base: final DEF digest $$digest differs from release_f92aee0's $(BASE_DEF_SHA256)"; exit 1; fi; \
	echo "$$digest  $(BASE_LAYOUT)/final/dcu.def" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "base: final DEF equals release_f92aee0's (sha256 $(BASE_DEF_SHA256))"

$(addprefix $(BASE_LAYOUT)/,final/dcu.def final/dcu.odb final/dcu.v final/dcu.gds synth/dcu.v): $(BASE_DIR)/base.sha256 ;
