# Earwig-VPF build

FLOW_HOME ?= /opt/orfs/flow
# The flow's results repeat exactly only at a fixed thread count, so the default is the count of the run whose figures the README gives
NUM_CORES ?= 14
WORK ?= build/flow
RESULTS = $(WORK)/results/asap7/earwig_vpf/base
LOGS = $(WORK)/logs/asap7/earwig_vpf/base

# Keep DFFHQx4 out of synthesis because it has no scan equivalent, and RVT cells out of repair because only the port driver is RVT. The platform sets this list, so it must come from the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(abspath $(WORK)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts tree-shift grt route final gds eco views signoff ci-flow ci-checks ci-early check-floorplan model test clean-flow

synth:
	mkdir -p $(WORK)
	$(ORFS) synth

floorplan:
	mkdir -p $(WORK)
	$(ORFS) floorplan

place:
	mkdir -p $(WORK)
	$(ORFS) place

cts:
	mkdir -p $(WORK)
	$(ORFS) cts

grt:
	mkdir -p $(WORK)
	$(ORFS) grt

route:
	mkdir -p $(WORK)
	$(ORFS) route

final:
	mkdir -p $(WORK)
	$(ORFS) $(abspath $(LOGS))/6_report.log

# The GDS writer leaves each pin as a pin marker with the router's wire over its inner end only, so the pins' metal is drawn after it (scripts/gds_pin_metal.py)
PIN_METAL = $(PYTHON_EXE) scripts/gds_pin_metal.py
LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

gds:
	mkdir -p $(WORK)
	$(ORFS) gds
	$(PIN_METAL) $(RESULTS)/6_final.gds $(LYT)

# Slack shift from the tree stage (4_1_tree.odb, before repair) to global routing, from which the tree stage's repair margins are set
TREE_SHIFT = build/tree_shift

tree-shift:
	mkdir -p $(TREE_SHIFT)
	rm -f $(TREE_SHIFT)/*.txt
	TREE_SHIFT_OUT=$(abspath $(TREE_SHIFT)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tree_shift.tcl RUN_LOG_NAME_STEM=4_2_tree_shift
	python3 scripts/tree_shift.py $(TREE_SHIFT)

# Timing ECO on the routed database, written as the flow variant eco with its own final report and GDS. Setup is repaired to 10 ps, because the ECO routes the block again and its slack moves with the new wires. The run target hides the script's exit status, so the database it writes last is checked.
ECO_RESULTS = $(WORK)/results/asap7/earwig_vpf/eco
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 10
# Hold is repaired once more on the extracted block after the ECO's routing, to 10 ps: by swapping cells to a slower flavour, and, if an endpoint still holds by less than 2 ps, by buffers (BUFx2 at the pins of endpoints that repair leaves short) and a routing of the whole block again, whose new wires move hold slack; the margin is the ECO's first one
ECO_ROUTED_HOLD_MARGIN ?= 10
ECO_ROUTED_HOLD_TRIGGER ?= 2
ECO_HOLD_CELL ?= BUFx2_ASAP7_75t_L

eco: final
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_0_eco_routed.odb $(ECO_RESULTS)/6_0_eco_routed.spef $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/slice_sites.txt $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	ECO_ODB=$(abspath $(RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(RESULTS)/6_final.spef) \
	  ECO_SDC=$(CURDIR)/constraints/earwig_vpf_flow.sdc \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_0_eco_routed.odb
	ECO_ODB=$(abspath $(ECO_RESULTS)/6_0_eco_routed.odb) ECO_SPEF_OUT=$(abspath $(ECO_RESULTS)/6_0_eco_routed.spef) \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract
	test -f $(ECO_RESULTS)/6_0_eco_routed.spef
	ECO_ODB=$(abspath $(ECO_RESULTS)/6_0_eco_routed.odb) ECO_SPEF=$(abspath $(ECO_RESULTS)/6_0_eco_routed.spef) \
	  ECO_SDC=$(CURDIR)/constraints/earwig_vpf_flow.sdc ECO_ROUTED_HOLD_MARGIN=$(ECO_ROUTED_HOLD_MARGIN) ECO_ROUTED_HOLD_TRIGGER=$(ECO_ROUTED_HOLD_TRIGGER) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco_hold
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(PIN_METAL) $(ECO_RESULTS)/6_final.gds $(LYT)

# Views: every hand-off view of the final database in $(VIEWS), with the checks of each. A timing model is written in a session of its own for each corner, because a session with both corners loaded writes the slow clock-to-output into the fast model. With RESULTS given on the command line the views are made from that folder and the flow is not run. VIEWS_SPEF empty times the database with placement parasitics, VIEWS_GDS empty leaves the layout out, and VIEWS_UPDATE=1 copies the committed views into views/. The pins' metal is drawn into the GDS here too, which changes nothing where the gds or eco step drew it and completes a GDS written before that step.
VIEWS = build/views
VIEWS_ODB = $(RESULTS)/6_final.odb
VIEWS_SPEF = $(RESULTS)/6_final.spef
VIEWS_GDS = $(RESULTS)/6_final.gds
PYTHON_EXE ?= python3
VIEWS_RUN = VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_SPEF=$(if $(VIEWS_SPEF),$(abspath $(VIEWS_SPEF))) VIEWS_DIR=$(abspath $(VIEWS)) $(ORFS)
VIEWS_COMMITTED = earwig_vpf.lef earwig_vpf_ss.lib earwig_vpf_ff.lib earwig_vpf_pins.txt

views: $(if $(filter command line,$(origin RESULTS)),,gds)
	rm -rf $(VIEWS)/check $(VIEWS)/earwig_vpf*
	mkdir -p $(VIEWS)/check
	for mode in func shift; do \
	  for step in write check; do \
	    echo "views: $$mode constraints, $$step step"; \
	    VIEWS_MODE=$$mode VIEWS_STEP=$$step $(VIEWS_RUN) CORNERS="slow fast" run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_$${mode}_$$step || exit 1; \
	  done; \
	done
	for corner in slow fast; do \
	  echo "views: timing model at the $$corner corner"; \
	  $(VIEWS_RUN) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	for name in ss ff; do \
	  echo "views: $$name timing model at a parent, as written and as set from the block"; \
	  VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_CORNER=$$name VIEWS_MODEL=$(abspath $(VIEWS))/check/earwig_vpf_$${name}_raw.lib VIEWS_STRICT=0 \
	    sta -no_init -no_splash -threads 1 -exit flow/scripts/views_arcs.tcl || exit 1; \
	  VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_CORNER=$$name VIEWS_MODEL=$(abspath $(VIEWS))/earwig_vpf_$$name.lib VIEWS_STRICT=1 \
	    sta -no_init -no_splash -threads 1 -exit flow/scripts/views_arcs.tcl || exit 1; \
	done
	$(if $(VIEWS_SPEF),cp $(VIEWS_SPEF) $(VIEWS)/earwig_vpf.spef)
	$(if $(VIEWS_GDS),$(PIN_METAL) $(VIEWS_GDS) $(LYT))
	$(if $(VIEWS_GDS),cp $(VIEWS_GDS) $(VIEWS)/earwig_vpf.gds)
	$(if $(VIEWS_GDS),$(PYTHON_EXE) scripts/views_gds.py $(VIEWS)/earwig_vpf.gds $(VIEWS)/earwig_vpf.lef $(LYT) --abstract fakeregfile_128x64)
	cd $(VIEWS) && ls earwig_vpf.v earwig_vpf_physical.v earwig_vpf_func.sdc earwig_vpf_shift.sdc $(VIEWS_COMMITTED) > /dev/null
	$(if $(VIEWS_UPDATE),mkdir -p views && cd $(VIEWS) && cp $(VIEWS_COMMITTED) $(CURDIR)/views/)
	@echo "views: written to $(VIEWS)"; ls -l $(VIEWS)

# Sign-off: every stage to GDS and the timing ECO, then the views, the sign-off run and the own checks. Every check runs, and the target fails if any one failed.
signoff: eco
	@status=0; \
	echo "signoff: views"; \
	$(MAKE) --no-print-directory views RESULTS=$(ECO_RESULTS) || status=1; \
	echo "signoff: sign-off run"; \
	signoff run signoff/earwig_vpf.toml --out build/signoff/earwig_vpf $(SIGNOFF_ARGS) || status=1; \
	echo "signoff: reset check"; \
	scripts/check_reset_x.sh || status=1; \
	echo "signoff: scan shift check"; \
	scripts/check_scan_shift.sh $(ECO_RESULTS)/6_final.odb || status=1; \
	for stage in cts final; do \
	  odb=$(RESULTS)/4_cts.odb; [ $$stage = final ] && odb=$(ECO_RESULTS)/6_final.odb; \
	  echo "signoff: physical check at $$stage"; \
	  PHYSICAL_ODB=$$odb PHYSICAL_STAGE=$$stage openroad -exit -no_init -no_splash -threads 2 scripts/check_physical.tcl || status=1; \
	done; \
	echo "signoff: check self-test"; \
	scripts/selftest_checks.sh $(ECO_RESULTS)/6_final.odb final || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; else echo "signoff: PASS"; fi; \
	exit $$status

# CI flow: synthesis through global placement, then the placement, sign-off and floorplan checks
# CI places without timing-driven and routability-driven passes, which take two thirds of its time, because its checks (constraints, macros, supplies, taps, floorplan and chains) do not depend on them. Run it in a work folder of its own so that the flow's own placement is never replaced by it.
PLACED = $(RESULTS)/3_3_place_gp.odb

ci-flow:
	mkdir -p $(WORK)
	@echo "ci-flow: synthesis through global placement"
	$(ORFS) SKIP_REPORT_METRICS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 $(abspath $(PLACED))
	@echo "ci-flow: checks on $(PLACED)"
	$(MAKE) --no-print-directory -j3 ci-checks ci-early check-floorplan

ci-early:
	@echo "ci-early: early sign-off on $(PLACED)"
	signoff run signoff/earwig_vpf.toml --early $(PLACED) > $(WORK)/ci_early.log 2>&1; status=$$?; cat $(WORK)/ci_early.log; exit $$status

# The sign-off modes' constraints are held by the early sign-off run, so these checks read the flow's own
ci-checks:
	@echo "ci-checks: flow constraints, macros and supplies on $(PLACED)"
	CHECK_ODB=$(abspath $(PLACED)) CHECK_SDC=$(CURDIR)/constraints/earwig_vpf_flow.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

check-floorplan:
	@echo "check-floorplan: placed design against flow/config.mk"
	FLOORPLAN_ODB=$(PLACED) FLOORPLAN_SETTINGS=flow/config.mk openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl > $(WORK)/check_floorplan.log 2>&1; status=$$?; grep -v "chain [0-9]*," $(WORK)/check_floorplan.log; exit $$status
	@echo "check-floorplan: the check must fail on tests/cases/floorplan_bad_settings.mk"
	@if FLOORPLAN_ODB=$(PLACED) FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.mk openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl > $(WORK)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan: FAIL, the check passed bad settings"; exit 1; \
	else \
	  grep "^FAIL" $(WORK)/check_floorplan_bad.log; echo "check-floorplan: bad settings rejected as expected"; \
	fi

model:
	$(MAKE) -C model/murphi

test:
	signoff run signoff/earwig_vpf.toml --only design,bench

clean-flow:
	rm -rf $(WORK)
