# Four-state runs on the netlists of a bank and top pair

FOURSTATE_BANK_NETLIST  ?= build/hpt_bank/6_final.v
FOURSTATE_TOP_NETLIST   ?= build/hpt_top/6_final.v
FOURSTATE_NETLIST_BUILD ?= build/verif/fourstate_netlist
FOURSTATE_NETLIST_BAD   ?= $(FOURSTATE_NETLIST_BUILD)_bad

# The kit's sequential models hold every clock gate of the netlists, so the
# project's own ICGx1 model is left out to avoid a second definition of it.
# The filler, decap and tap cells have the kit's empty models.
FOURSTATE_NETLIST_CELLS = $(foreach f,$(SCAN_CELLS),$(SCAN_STDCELL)/$(f).v \
                            $(FOURSTATE_NETLIST_BUILD)/cells/$(f)_L.v $(FOURSTATE_NETLIST_BUILD)/cells/$(f)_SL.v)
FOURSTATE_NETLIST_FILES = $(FOURSTATE_NETLIST_CELLS) $(foreach m,$(MACRO_NAMES),sim/models/$(m).v) \
                          $(FOURSTATE_NETLIST_BUILD)/hpt_bank.v $(1) $(FOURSTATE_TB)

.PHONY: fourstate-netlist fourstate-netlist-bad fourstate-netlist-copy

# Copy the pair, which a layout run may rewrite, and write the LVT and SLVT
# models from the RVT ones
fourstate-netlist-copy:
	@for netlist in $(FOURSTATE_BANK_NETLIST) $(FOURSTATE_TOP_NETLIST); do \
	  test -s $$netlist || { echo "fourstate-netlist: no netlist $$netlist"; exit 1; }; \
	done
	@mkdir -p $(FOURSTATE_NETLIST_BUILD)/cells
	@$(foreach f,$(SCAN_CELLS),$(foreach vt,L SL, \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(vt)/g' $(SCAN_STDCELL)/$(f).v > $(FOURSTATE_NETLIST_BUILD)/cells/$(f)_$(vt).v;))
	@cp $(FOURSTATE_BANK_NETLIST) $(FOURSTATE_NETLIST_BUILD)/hpt_bank.v
	@cp $(FOURSTATE_TOP_NETLIST) $(FOURSTATE_NETLIST_BUILD)/hpt_top.v
	@echo "fourstate-netlist: bank $(FOURSTATE_BANK_NETLIST) and top $(FOURSTATE_TOP_NETLIST)" \
	  "copied to $(FOURSTATE_NETLIST_BUILD)"

fourstate-netlist: fourstate-netlist-copy
	@start=$$SECONDS; \
	FOURSTATE_GATES=1 $(FOURSTATE_RUN) $(FOURSTATE_NETLIST_BUILD)/run hpt_fourstate_tb "$(FOURSTATE_RUNS)" \
	  $(call FOURSTATE_NETLIST_FILES,$(FOURSTATE_NETLIST_BUILD)/hpt_top.v); \
	echo "fourstate-netlist: both phases passed in $$((SECONDS - start)) s"

# The run must fail on a copy of the top whose hot_valid register ignores
# the core reset
fourstate-netlist-bad: fourstate-netlist-copy
	@rm -rf $(FOURSTATE_NETLIST_BAD) && mkdir -p $(FOURSTATE_NETLIST_BAD)
	@python3 tests/cases/fourstate_netlist_lost_reset.py $(FOURSTATE_NETLIST_BUILD)/hpt_top.v \
	  $(FOURSTATE_NETLIST_BAD)/hpt_top.v
	@if FOURSTATE_GATES=1 $(FOURSTATE_RUN) $(FOURSTATE_NETLIST_BAD)/run hpt_fourstate_tb "+phase=0" \
	  $(call FOURSTATE_NETLIST_FILES,$(FOURSTATE_NETLIST_BAD)/hpt_top.v) > $(FOURSTATE_NETLIST_BAD)/check.log 2>&1; then \
	  echo "fourstate-netlist-bad: the run passed a lost reset"; exit 1; fi
	@grep -m3 'ERROR' $(FOURSTATE_NETLIST_BAD)/check.log || true
	@grep -q 'unknown control output: hot_valid x' $(FOURSTATE_NETLIST_BAD)/check.log || \
	  { echo "fourstate-netlist-bad: the run failed, but not on hot_valid; see $(FOURSTATE_NETLIST_BAD)/check.log"; exit 1; }
	@echo "fourstate-netlist-bad: the run failed on the lost reset, as it must"
