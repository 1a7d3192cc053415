# A functional ECO on the final database. A change keeps its RTL and bench
# patches in eco/NAME and is made with ECO_NAME, ECO_ENDPOINTS,
# ECO_REFERENCE_FLOP, ECO_SCAN_CHAIN and ECO_SIGNOFF_CONFIG set. Release 1.3's
# change (fault_irq, commit ae05c9f) is part of the RTL now, so the head sets
# none.
ECO_NAME ?=
ECO_BUILD = $(BUILD_DIR)/$(ECO_NAME)
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DESIGN = $(ECO_SOURCE)/design.json

.PHONY: eco-source

# The patches go onto a copy of the RTL, the bench and design.json, whose
# paths then point into the copy. Only files whose content changed are
# written again, so that the copy's stages rerun on content alone.
eco-source: $(ECO_DESIGN)
$(ECO_DESIGN): FORCE
	@test -n "$(ECO_NAME)" -a -n "$(ECO_PATCHES)" || { echo "eco-source: no change, set ECO_NAME to a folder of patches in eco/"; exit 1; }
	@rm -rf $(ECO_BUILD)/source.new
	@mkdir -p $(ECO_BUILD)/source.new
	@cp -r rtl tb design.json $(ECO_BUILD)/source.new/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_BUILD)/source.new < $$patch || exit 1; \
	done
	@python3 -c 'import json, sys; \
	  path = sys.argv[1]; prefix = sys.argv[2]; design = json.load(open(path)); \
	  moved = lambda name: prefix + name if name.split("/")[0] in ("rtl", "tb") else name; \
	  design["files"] = [moved(name) for name in design["files"]]; \
	  design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]; \
	  [macro.update(model=moved(macro["model"])) for macro in design["macros"]]; \
	  json.dump(design, open(path, "w"), indent=2); open(path, "a").write("\n")' \
	  $(ECO_BUILD)/source.new/design.json $(ECO_SOURCE)/
	@mkdir -p $(ECO_SOURCE)
	@rsync -rc --delete $(ECO_BUILD)/source.new/ $(ECO_SOURCE)/
	@rm -rf $(ECO_BUILD)/source.new
	@echo "eco-source: $(ECO_SOURCE) with $(notdir $(ECO_PATCHES))"

# synthesis of the patched copy, with the release's settings
ECO_NETLIST = $(ECO_BUILD)/synth/$(TOP).v
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)
$(ECO_NETLIST): $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN)

# The endpoints whose logic the patch changes. The equivalence check against
# the patched netlist shows that nothing else changed. New flops join the
# scan chain of ECO_REFERENCE_FLOP, just ahead of it.
ECO_ENDPOINTS ?=
export ECO_PREFIX = eco_$(ECO_NAME)
export ECO_REFERENCE_FLOP ?=
export ECO_SCAN_CHAIN ?=

# cones copied into the final database, placed and routed
ECO_FUNCTION_DB = $(ECO_BUILD)/function/$(TOP).odb
ECO_FUNCTION_SCRIPTS = flow/load.tcl flow/eco_nets.tcl flow/eco_cones.py flow/eco_function.tcl
$(ECO_BUILD)/stamps/function: $(FINAL_DB) $(ECO_NETLIST) FORCE
	$(call stamp,$(FINAL_DB) $(ECO_NETLIST) $(REPORTS)/scan_chains.txt $(ECO_FUNCTION_SCRIPTS),ECO_ENDPOINTS ECO_PREFIX \
	  ECO_REFERENCE_FLOP ECO_SCAN_CHAIN SIGNAL_LAYERS CLOCK_LAYERS FILL_CELLS DROUTE_END_ITERATION)

eco-function: $(ECO_FUNCTION_DB)
$(ECO_FUNCTION_DB): $(ECO_BUILD)/stamps/function
	@mkdir -p $(@D) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	python3 flow/eco_cones.py --netlist $(ECO_NETLIST) --top $(TOP) --prefix $(ECO_PREFIX) \
	  --out $(@D)/cones.tcl $(ECO_ENDPOINTS) > $(ECO_BUILD)/logs/eco_cones.log
	ECO_START_DB=$(FINAL_DB) ECO_CONES=$(@D)/cones.tcl ECO_FUNCTION_DB=$@.new ECO_FIGURES=$(ECO_BUILD)/reports/eco_function.txt \
	  ECO_START_CHAINS=$(REPORTS)/scan_chains.txt ECO_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt \
	  $(OPENROAD) flow/eco_function.tcl > $(ECO_BUILD)/logs/eco_function.log
	mv $@.new $@
	@cat $(ECO_BUILD)/reports/eco_function.txt

# The release's stages after routing, from the ECO rounds to sign-off, run
# on the changed database in the ECO's build folder. Its flow scripts and
# settings are the release's, and the routed database that they start from
# is the functional change's.
ECO_SIGNOFF_CONFIG ?= signoff/limequat_srt_$(ECO_NAME).toml
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) DROUTE_DB=$(ECO_FUNCTION_DB) \
  DESIGN_JSON=$(ECO_DESIGN) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SKEW_DOCUMENT=$(ECO_BUILD)/reports/skew_schedule.rst

.PHONY: eco-function eco-rounds eco-final eco-handoff eco-handoff-views eco-signoff
eco-rounds: $(ECO_FUNCTION_DB)
	$(ECO_MAKE) eco
eco-final: $(ECO_FUNCTION_DB)
	$(ECO_MAKE) final
eco-handoff: $(ECO_FUNCTION_DB)
	$(ECO_MAKE) handoff
eco-signoff: $(ECO_FUNCTION_DB)
	$(ECO_MAKE) signoff-design

# views/ holds the changed design's views for integration
eco-handoff-views: eco-handoff
	cp $(ECO_BUILD)/final/$(TOP).lef $(ECO_BUILD)/final/$(TOP)_*_*_late.lib $(ECO_BUILD)/final/$(TOP)_*_*_early.lib views/
