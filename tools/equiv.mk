# equivalence of the last layout netlist with the RTL
EQUIV_EXE := eqcheck
EQUIV_STAGE ?= route
EQUIV_NETLIST ?= $(BUILD)/$(EQUIV_STAGE)/$(DESIGN).v
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_THREADS := 6
EQUIV_WALL_S := 300
EQUIV_CUTS = --cut u_clocks/u_half_ctrl_gate/u_icg/GCLK=clk_half_ctrl_root --cut u_clocks/u_half_data_gate/u_icg/GCLK=clk_half_data_root \
  --cut u_clocks/u_qtr_gate/u_icg/GCLK=clk_qtr_root

EQUIV_RTL_DIR ?= rtl
EQUIV_SYNTH ?= $(BUILD)/synth
RTL_SOURCES = $(EQUIV_RTL_DIR)/tsq_pkg.sv $(filter-out $(EQUIV_RTL_DIR)/tsq_pkg.sv,$(sort $(wildcard $(EQUIV_RTL_DIR)/*.sv)))
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
equiv_lib_names = $(notdir $(EQUIV_LIBS:.gz=))

# each stage's netlist, scan chains included, without taps and fill
$(foreach stage,route final,$(BUILD)/$(stage)/$(DESIGN).v): $(BUILD)/%/$(DESIGN).v: $(BUILD)/%/$(DESIGN).odb
	DB_FILE=$< NETLIST_FILE=$@ $(PNR) tools/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# The checker refuses inputs in its working folder and paths through a link
# (build/ is one), so it runs in the real folder with its inputs in in/. The
# scan outputs go from both sides, and scan_en and test_mode are held at 0.
# EQUIV_CUTS can name cut points (INSTANCE/PIN=NAME); every clock now comes
# from clk_fast through instantiated gates, so none is needed.
.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_SYNTH)/$(DESIGN).v
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in/lib
	@for lib in $(EQUIV_LIBS); do zcat -f $$lib > $(EQUIV_DIR)/in/lib/$$(basename $$lib .gz); done
	@$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib $(EQUIV_DIR)/in/lib/,$(equiv_lib_names)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/ref_whole.v --findings $(EQUIV_DIR)/in/findings.txt \
	  $(RTL_SOURCES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail $(EQUIV_DIR)/ref.log; exit 1; }
	@mv $(EQUIV_DIR)/ref_whole.v.boxes $(EQUIV_DIR)/in/ref.v.boxes
	@python3 tools/drop_ports.py $(EQUIV_DIR)/ref_whole.v $(EQUIV_DIR)/in/ref.v $(DESIGN) $(EQUIV_CUTS)
	@python3 tools/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(DESIGN) $(EQUIV_CUTS) scan_out
	@cp -r $(EQUIV_SYNTH)/hints $(EQUIV_DIR)/in/hints
	@for stage in $$(awk '$$1 == "stage" {print $$3}' $(EQUIV_DIR)/in/hints/ladder.txt); do \
	  python3 tools/drop_ports.py $(EQUIV_DIR)/in/hints/$$stage $(EQUIV_DIR)/in/hints/$$stage $(DESIGN) $(EQUIV_CUTS) scan_out || exit 1; \
	done
	@sed -e "s|@LIBERTY@|$(foreach name,$(equiv_lib_names),'in/lib/$(name)',)|; s|,]|]|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|; s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log; echo "equivalence of $(EQUIV_NETLIST): exit $$status"; exit $$status
