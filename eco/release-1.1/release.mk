# Release 1.1 builds

# Lane views for the top
# With LANE_READY=1 the top's targets take the lane's views as they are, so that two of them can
# run side by side once the lane is built.
lane_abstract := $(if $(LANE_READY),,$(lane_stamps)/abstract.done)

# Start database
# Release 1.0's final top is rebuilt from the files of its own commit, unpacked under build/, with
# this build's lane views, so that the lane is built once for both releases.
RELEASE_1V0 := cbcbbf2aa46155af14fdc84dc0085adabd7d550f
start_tree := $(BUILD)/release-1.0
start_results := $(start_tree)/build/isc_top/results/asap7/isc_top/base
start_lane := lane_abstract=$(lane_stamps)/abstract.done LANE_LEF=$(LANE_LEF) \
  LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) LANE_LIB_TYPICAL=$(LANE_LIB_TYPICAL) \
  LANE_GDS=$(LANE_GDS) LANE_INSERTION_SLOW=$(BUILD)/isc_lane/abstract/isc_lane_insertion_slow.txt \
  LANE_INSERTION_FAST=$(BUILD)/isc_lane/abstract/isc_lane_insertion_fast.txt

.PHONY: start start-source
start-source:
	@git -C $(PROJECT_ROOT) rev-parse -q --verify $(RELEASE_1V0)^{commit} > /dev/null || \
	  { echo "start: release 1.0's commit $(RELEASE_1V0) is not in this clone"; exit 1; }
	mkdir -p $(start_tree)
	git -C $(PROJECT_ROOT) archive $(RELEASE_1V0) | tar -x -C $(start_tree)

start: start-source $(lane_abstract)
	$(MAKE) --no-print-directory -C $(start_tree) top-final $(start_lane)

# 1.1 sources
# The frozen 1.0 RTL, model and testbench stay as they are. The 1.1 change is a patch in
# eco/release-1.1 that is applied to a copy under build/, whose vectors its own generator writes.
eco_tree := $(BUILD)/release-1.1
eco_patches := $(wildcard $(PROJECT_ROOT)/eco/release-1.1/*.patch)

.PHONY: eco-source
eco-source: $(eco_tree)/source.done
$(eco_tree)/source.done: FORCE
	rm -rf $(eco_tree).new
	mkdir -p $(eco_tree).new
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/tb $(PROJECT_ROOT)/model $(eco_tree).new/
	for patch in $(eco_patches); do patch -d $(eco_tree).new -p1 --quiet --no-backup-if-mismatch < $$patch; done
	rm -rf $(eco_tree).new/tb/vectors
	cd $(eco_tree).new && $(PYTHON) model/gen_vectors.py tb/vectors > /dev/null
	mkdir -p $(eco_tree)
	rsync -rc --delete $(eco_tree).new/ $(eco_tree)/src/
	rm -rf $(eco_tree).new
	touch $@

# Release bars on the build that make signoff left
.PHONY: release
release:
	scripts/release_bars.sh
