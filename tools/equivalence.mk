# ============================================================================
# equivalence.mk : eqcheck proof of the final netlist
# ============================================================================

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the build folder's real path, inputs one folder down.
EQUIV_DIR       = $(realpath $(BUILD))/$(DESIGN)/equivalence
EQUIV_CLOCKS   ?= clk_core clk_stk
EQUIV_HELD     ?= scan_en: 0
EQUIV_REMOVED  ?= scan_out
EQUIV_NETLIST  ?= $(DESIGN_DIR)/final/$(DESIGN).v
EQUIV_LIBS      = $(foreach vt,RVT LVT SLVT,$(foreach kind,SEQ_$(vt)_SS_nldm_220123.lib \
                    INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz, \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))) $(MACRO_LIBS_SS)

comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))

.PHONY: equivalence
equivalence: $(DESIGN_DIR)/equivalence/done

$(DESIGN_DIR)/equivalence/done: $(DESIGN_DIR)/final/done $(DESIGN_DIR)/synth/done \
                                tools/equivalence.yaml tools/equivalence.mk
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(DESIGN_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1
	sed $(foreach port,$(EQUIV_REMOVED),-e '/^ *$(port),$$/d' -e 's/^ output \(.*\) $(port);/ wire \1 $(port);/') \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBS@|$(call quoted,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted,$(EQUIV_CLOCKS))|" -e "s|@CONSTANTS@|$(EQUIV_HELD)|" \
	  -e "s|@THREADS@|$(THREADS)|" tools/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && /usr/bin/time -o runtime.txt -f '%e s wall, %M kB peak' \
	  eqcheck --config job.yaml > run.log 2>&1; echo "exit $$?" > $(EQUIV_DIR)/result.txt
	@cat $(EQUIV_DIR)/result.txt
	@grep -q '^exit 0$$' $(EQUIV_DIR)/result.txt
	@touch $@
