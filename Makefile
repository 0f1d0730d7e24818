THREADS := 6
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
# detailed routing scales with threads and runs alone, so it gets more
ROUTE_THREADS := 12
OPENROAD_ROUTE = openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
# The top's stages run one at a time on a machine of 15 cores, so they get more threads than the
# lane's (which keep 6 and 12, so that the lane repeats its earlier layout); a thread count is
# pinned, since a run repeats exactly only at the same count. private: the lane's stages, built as
# the top's prerequisites, keep their own counts.
build/rxpcs/%: private THREADS := 12
build/rxpcs/%: private ROUTE_THREADS := 14
YOSYS := yosys
KLAYOUT := klayout -zz

# rtl from each level's design description
rtl_of = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL_rxpcs_lane := $(call rtl_of,designs/rxpcs_lane.json)
RTL_rxpcs := $(call rtl_of,design.json)

# Each level's stages form one chain, each stage reading the one before it, and each tool session
# stays within the thread budget above. With make -j2 the few independent steps run side by side:
# the top's synthesis beside the lane's stages, and the lane's whole sign-off beside the top's
# stages (make signoff); plain make runs one session at a time.
.PHONY: FORCE all synth lane-views early check-floorplan check-floorplan-top check-floorplan-fault ci test clean

all: top-place

synth: lane-synth top-synth

# a stage is rebuilt when the content of its inputs changes, whatever their dates
stamp = mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run one stage, keep its log and its time
run = echo "$(1): $(2)"; start=$$(date +%s); \
  LEVEL=$(1) OUT=build/$(1) THREADS=$(or $(4),$(THREADS)) $(3) > build/$(1)/$(2).log 2>&1 || { tail -40 build/$(1)/$(2).log; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" >> build/$(1)/times.txt

COMMON := flow/common.tcl flow/platform.tcl

# $(1) target prefix, $(2) level, $(3) views of the level below, $(4) and $(5) picture size
define level

$(1)-synth: build/$(2)/synth.v
$(1)-floorplan: build/$(2)/floorplan.odb
$(1)-scan: build/$(2)/scan.odb
$(1)-pdn: build/$(2)/pdn.odb
$(1)-global: build/$(2)/global.odb
$(1)-stitch: build/$(2)/stitch.odb
$(1)-place: build/$(2)/placed.png

build/$(2)/synth.hash: flow/synth.tcl flow/abc.script flow/platform.tcl flow/config/$(2).tcl $$(RTL_$(2)) FORCE
	@$$(stamp)
build/$(2)/synth.v: build/$(2)/synth.hash
	@rm -f build/$(2)/times.txt
	@$$(call run,$(2),synth,RTL_FILES="$$(RTL_$(2))" $$(YOSYS) -c flow/synth.tcl)

build/$(2)/floorplan.hash: flow/floorplan.tcl flow/macro_place.tcl $$(COMMON) flow/config/$(2).tcl constraints/$(2).func.sdc constraints/$(2).sdc $(3) build/$(2)/synth.v FORCE
	@$$(stamp)
build/$(2)/floorplan.odb: build/$(2)/floorplan.hash
	@$$(call run,$(2),floorplan,$$(OPENROAD) flow/floorplan.tcl)

build/$(2)/scan.hash: flow/scan_insert.tcl $$(COMMON) flow/config/$(2).tcl build/$(2)/floorplan.odb FORCE
	@$$(stamp)
build/$(2)/scan.odb: build/$(2)/scan.hash
	@$$(call run,$(2),scan,$$(OPENROAD) flow/scan_insert.tcl)

build/$(2)/pdn.hash: flow/pdn.tcl $$(COMMON) flow/config/$(2).tcl build/$(2)/scan.odb FORCE
	@$$(stamp)
build/$(2)/pdn.odb: build/$(2)/pdn.hash
	@$$(call run,$(2),pdn,$$(OPENROAD) flow/pdn.tcl)

build/$(2)/global.hash: flow/global_place.tcl flow/receive_place.tcl $$(COMMON) flow/config/$(2).tcl constraints/$(2).func.sdc constraints/$(2).sdc build/$(2)/pdn.odb FORCE
	@$$(stamp)
build/$(2)/global.odb: build/$(2)/global.hash
	@$$(call run,$(2),global,$$(OPENROAD) flow/global_place.tcl)

build/$(2)/stitch.hash: flow/scan_stitch.tcl $$(COMMON) flow/config/$(2).tcl build/$(2)/global.odb FORCE
	@$$(stamp)
build/$(2)/stitch.odb: build/$(2)/stitch.hash
	@$$(call run,$(2),stitch,$$(OPENROAD) flow/scan_stitch.tcl)

build/$(2)/placed.hash: flow/place.tcl $$(COMMON) flow/config/$(2).tcl constraints/$(2).func.sdc constraints/$(2).sdc build/$(2)/stitch.odb FORCE
	@$$(stamp)
build/$(2)/placed.odb: build/$(2)/placed.hash
	@$$(call run,$(2),place,$$(OPENROAD) flow/place.tcl)

build/$(2)/report.hash: flow/report.tcl flow/image.py $$(COMMON) flow/config/$(2).tcl build/$(2)/placed.odb FORCE
	@$$(stamp)
build/$(2)/placed.png: build/$(2)/report.hash
	@$$(call run,$(2),report,STAGE=placed $$(OPENROAD) flow/report.tcl)
	@$$(KLAYOUT) -r flow/image.py -rd shapes=build/$(2)/placed_shapes.txt -rd image=$$@ -rd width=$(4) -rd height=$(5)
	@cat build/$(2)/placed_slack.txt build/$(2)/placed_cells.txt

endef

LANE_VIEWS := $(addprefix build/rxpcs_lane/views/rxpcs_lane,.lef _slow.lib _fast.lib _typical.lib)

$(eval $(call level,lane,rxpcs_lane,,400,800))
$(eval $(call level,top,rxpcs,$(LANE_VIEWS),1296,492))

# the lane's views for the top, each corner in its own session
lane-views: $(LANE_VIEWS)
build/rxpcs_lane/views.hash: flow/abstract.tcl $(COMMON) flow/config/rxpcs_lane.tcl constraints/rxpcs_lane.func.sdc constraints/rxpcs_lane.sdc build/rxpcs_lane/final.odb FORCE
	@$(stamp)
$(LANE_VIEWS) &: build/rxpcs_lane/views.hash
	@mkdir -p build/rxpcs_lane/views
	@$(call run,rxpcs_lane,views_slow,CORNER=slow $(OPENROAD) flow/abstract.tcl)
	@$(call run,rxpcs_lane,views_fast,CORNER=fast $(OPENROAD) flow/abstract.tcl)
	@$(call run,rxpcs_lane,views_typical,CORNER=typical $(OPENROAD) flow/abstract.tcl)

# the top's views for the chip: lef with the l outline, liberty per corner (each in its own session)
# and the constraints of each mode
TOP_VIEWS := $(addprefix build/rxpcs/views/rxpcs,.lef _slow.lib _fast.lib _typical.lib .func.sdc .shift.sdc)

top-views: $(TOP_VIEWS)
build/rxpcs/views.hash: flow/abstract.tcl flow/handoff_sdc.tcl flow/outline_lef.py $(COMMON) flow/config/rxpcs.tcl constraints/rxpcs.func.sdc constraints/rxpcs.shift.sdc constraints/rxpcs.sdc build/rxpcs/final.odb FORCE
	@$(stamp)
$(TOP_VIEWS) &: build/rxpcs/views.hash
	@mkdir -p build/rxpcs/views
	@$(call run,rxpcs,views_slow,CORNER=slow $(OPENROAD) flow/abstract.tcl)
	@$(call run,rxpcs,views_fast,CORNER=fast $(OPENROAD) flow/abstract.tcl)
	@$(call run,rxpcs,views_typical,CORNER=typical $(OPENROAD) flow/abstract.tcl)
	@$(call run,rxpcs,views_func,MODE=func $(OPENROAD) flow/handoff_sdc.tcl)
	@$(call run,rxpcs,views_shift,MODE=shift $(OPENROAD) flow/handoff_sdc.tcl)
	@python3 flow/outline_lef.py build/rxpcs/views/rxpcs.lef flow/config/rxpcs.tcl || { rm build/rxpcs/views/rxpcs.lef; exit 1; }

# the lane's constraints of each mode for the hand-off, kept apart from the lane's views so that
# the top is not built again when they change
LANE_SDC := $(addprefix build/rxpcs_lane/views/rxpcs_lane,.func.sdc .shift.sdc)
build/rxpcs_lane/sdc.hash: flow/handoff_sdc.tcl $(COMMON) flow/config/rxpcs_lane.tcl constraints/rxpcs_lane.func.sdc constraints/rxpcs_lane.shift.sdc constraints/rxpcs_lane.sdc build/rxpcs_lane/final.odb FORCE
	@$(stamp)
$(LANE_SDC) &: build/rxpcs_lane/sdc.hash
	@mkdir -p build/rxpcs_lane/views
	@$(call run,rxpcs_lane,views_func,MODE=func $(OPENROAD) flow/handoff_sdc.tcl)
	@$(call run,rxpcs_lane,views_shift,MODE=shift $(OPENROAD) flow/handoff_sdc.tcl)

# hand-off of both levels, from their final databases and views
HANDOFF := build/handoff
HANDOFF_LEVELS := rxpcs_lane rxpcs
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level),.gds .lef _slow.lib _fast.lib _typical.lib .v .spef .odb .func.sdc .shift.sdc)) README

define handoff_readme
okehampton-rxpcs hand-off views

This folder is generated by make handoff from the final databases of the block (rxpcs) and of
its lane partition (rxpcs_lane). It is never edited by hand. SHA256SUMS holds the checksum of
every other file.

rxpcs.gds               layout of the block with the lane partitions merged in; the SRAM cells
                        (fakeregfile_64x64) are empty, because the kit has no layout for them
rxpcs.lef               abstract view: obstructions on M1 to M7 and the implant layers over the
                        L alone, the notch (270, 104.976) to (432, 174.96) um open on every layer
                        and without pins, nothing on M8 and M9; power pins on M7
rxpcs_slow.lib          timing model at the slow corner (the kit's SS libraries, 0.63 V, 100 C)
rxpcs_fast.lib          timing model at the fast corner (FF, 0.77 V, 0 C)
rxpcs_typical.lib       timing model at the typical corner (TT, 0.70 V, 25 C)
rxpcs.v                 netlist; instantiates rxpcs_lane eight times and fakeregfile_64x64 eight
                        times, and holds the tap and filler cells
rxpcs.spef              parasitics extracted from the final layout; the kit's extraction rules
                        have one corner, so this one file serves the slow, fast and typical corners
rxpcs.odb               OpenROAD database of the final layout
rxpcs.func.sdc          functional mode constraints, written flat
rxpcs.shift.sdc         scan shift mode constraints, written flat
rxpcs_lane.gds          layout of one lane partition
rxpcs_lane.lef          abstract view: 44.496 x 88.992 um, obstructions on M1 to M5 and the
                        implant layers; power pins on M5
rxpcs_lane_slow.lib     timing model at the slow corner
rxpcs_lane_fast.lib     timing model at the fast corner
rxpcs_lane_typical.lib  timing model at the typical corner
rxpcs_lane.v            netlist of one lane partition, the module rxpcs_lane of rxpcs.v
rxpcs_lane.spef         parasitics of the lane partition, one file for every corner as above
rxpcs_lane.odb          OpenROAD database of the lane partition's final layout
rxpcs_lane.func.sdc     functional mode constraints of the lane partition, written flat
rxpcs_lane.shift.sdc    scan shift mode constraints of the lane partition, written flat
README                  this list
SHA256SUMS              checksums, checked with sha256sum -c SHA256SUMS

Each constraint file stands alone. It names clocks, budgets and exceptions directly and sources
no other file, and the port budgets are referred to the clock pin of the register that arrives
nearest each clock's mean arrival (-reference_pin). It is read with the netlist of its level and
the Liberty views of the kit (and for rxpcs those of rxpcs_lane and fakeregfile_64x64). The tap
cells in the netlists have no timing view and link as empty cells.
endef
export handoff_readme

.PHONY: handoff signoff top-views
handoff: $(LANE_VIEWS) $(LANE_SDC) $(TOP_VIEWS) build/rxpcs_lane/final.gds build/rxpcs/final.gds
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for level in $(HANDOFF_LEVELS); do \
	  for view in gds v spef odb; do \
	    cp build/$$level/final.$$view $(HANDOFF)/$$level.$$view || exit 1; \
	  done; \
	done
	@cp $(LANE_VIEWS) $(LANE_SDC) $(TOP_VIEWS) $(HANDOFF)/
	@python3 flow/outline_lef.py $(HANDOFF)/rxpcs_lane.lef flow/config/rxpcs_lane.tcl
	@echo "$$handoff_readme" > $(HANDOFF)/README

# every view is there, and every sdc stands alone and matches its netlist
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "$(HANDOFF)/$$file is missing"; missing=1; }; \
	done; \
	exit $$missing
	@! grep -nE '/opt/signoff|^[[:space:]]*(source|read_sdc)[[:space:]]|constraints/' $(HANDOFF)/*.sdc
	@for level in $(HANDOFF_LEVELS); do \
	  for mode in func shift; do \
	    LEVEL=$$level MODE=$$mode CHECK=$(HANDOFF)/$$level.$$mode.sdc NETLIST=$(HANDOFF)/$$level.v \
	      sta -no_init -no_splash -exit -threads $(THREADS) flow/handoff_sdc.tcl > $(HANDOFF)/check.log 2>&1 || \
	      { grep -v "^Warning 198" $(HANDOFF)/check.log | tail -20; exit 1; }; \
	    tail -1 $(HANDOFF)/check.log; \
	  done; \
	done
	@rm $(HANDOFF)/check.log

	@cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	@echo "$(HANDOFF): $(words $(HANDOFF_FILES)) files and SHA256SUMS"

# every level from its rtl to gds, then the sign-off command and the project's own checks;
# every step runs, and the target fails if any of them did
# (SIGNOFF_OPTIONS=--record renews runs/signoff.csv from the run's figures, as the sign-off command's
# record check asks after a change that moves them)
SIGNOFF_OPTIONS :=
# the lane's whole sign-off, once its layout and views exist; its exit status is kept for the
# signoff target, which runs every step before it fails
build/rxpcs_lane/signoff.status: build/rxpcs_lane/final.gds $(LANE_VIEWS) FORCE
	@signoff run signoff/rxpcs_lane.toml $(SIGNOFF_OPTIONS); echo $$? > $@
signoff: build/rxpcs_lane/signoff.status build/rxpcs/final.gds
	@failed=0; \
	test "$$(cat build/rxpcs_lane/signoff.status)" = 0 || { echo "the lane's sign-off run failed"; failed=1; }; \
	signoff run signoff/rxpcs.toml $(SIGNOFF_OPTIONS) || failed=1; \
	$(MAKE) --no-print-directory signoff-own || failed=1; \
	exit $$failed

# checks held in ci: the lane as placed, the top as synthesized
early: build/rxpcs_lane/stitch.odb build/rxpcs/synth.v
	signoff run signoff/rxpcs_lane.toml --early build/rxpcs_lane/stitch.odb
	signoff run signoff/rxpcs.toml --early build/rxpcs/synth.v

check_floorplan = LEVEL=$(1) DATABASE=$(2) $(OPENROAD) signoff/check_floorplan.tcl

check-floorplan: build/rxpcs_lane/stitch.odb
	$(call check_floorplan,rxpcs_lane,$<)

check-floorplan-top: build/rxpcs/placed.odb
	$(call check_floorplan,rxpcs,$<)

# the check must fail on a broken chain
check-floorplan-fault: build/rxpcs_lane/stitch.odb
	@! FAULT=chain $(call check_floorplan,rxpcs_lane,$<) > build/rxpcs_lane/check_fault.log 2>&1
	@grep "^FAIL  scan_chains" build/rxpcs_lane/check_fault.log

ci: lane-stitch early check-floorplan check-floorplan-fault

test: ci

FORCE:

clean:
	rm -rf build/rxpcs_lane build/rxpcs

# the project's own checks of targets that signoff does not measure, on each level's final netlist and parasitics
OWN_STA := sta -no_init -no_splash -exit -threads $(THREADS)
own_view = build/signoff/$(1)/layout/final.v
own_flat = CORNER=$(1) TOP_NETLIST=$(call own_view,rxpcs) LANE_NETLIST=$(call own_view,rxpcs_lane) \
  TOP_PARASITICS=build/signoff/rxpcs/parasitics/$(2).spef LANE_PARASITICS=build/signoff/rxpcs_lane/parasitics/$(2).spef

# the simulations read each level's final netlist with the chains traced from its database, and the
# floorplan is checked on the lane as stitched, where utilization is measured, and on the finished top
own_final = TOP_DATABASE=build/rxpcs/final.odb TOP_NETLIST=build/rxpcs/final.v \
  LANE_DATABASE=build/rxpcs_lane/final.odb LANE_NETLIST=build/rxpcs_lane/final.v

# Each line is a target of its own, and the lines run OWN_JOBS at a time with OWN_THREADS threads
# each (each line took 1 to 217 s in run top-own-4; in a row they come after the top's sign-off
# run at the end of a release). Every line writes its log and exit status under OWN_DIR; the
# target prints the logs in the order below and fails if any line failed or left no status.
OWN_JOBS := 4
OWN_THREADS := 3
OWN_DIR := build/own/lines
own_lines := gray_slow gray_fast power latency \
  clock_func_slow clock_func_fast timing_func_slow timing_func_fast \
  clock_shift_slow clock_shift_fast timing_shift_slow timing_shift_fast \
  vt_share scan fourstate floorplan_lane floorplan_top
own_sta = $(call own_flat,$(1),$(2)) sta -no_init -no_splash -exit -threads $(OWN_THREADS)
own_line_gray_slow = $(call own_sta,slow,SS) signoff/own/gray_spread.tcl
own_line_gray_fast = $(call own_sta,fast,FF) signoff/own/gray_spread.tcl
own_line_power = TOP_ACTIVITY=build/signoff/rxpcs/activity/activity.tcl LANE_ACTIVITY=build/signoff/rxpcs_lane/activity/activity.tcl \
  $(call own_sta,slow,SS) signoff/own/power_split.tcl
own_line_latency = signoff/own/latency.sh build/signoff/rxpcs build/signoff/rxpcs_lane
own_line_clock_func_slow = MODE=func $(call own_sta,slow,SS) signoff/own/clock_tree.tcl
own_line_clock_func_fast = MODE=func $(call own_sta,fast,FF) signoff/own/clock_tree.tcl
own_line_timing_func_slow = MODE=func $(call own_sta,slow,SS) signoff/own/flat_timing.tcl
own_line_timing_func_fast = MODE=func $(call own_sta,fast,FF) signoff/own/flat_timing.tcl
own_line_clock_shift_slow = MODE=shift $(call own_sta,slow,SS) signoff/own/clock_tree.tcl
own_line_clock_shift_fast = MODE=shift $(call own_sta,fast,FF) signoff/own/clock_tree.tcl
own_line_timing_shift_slow = MODE=shift $(call own_sta,slow,SS) signoff/own/flat_timing.tcl
own_line_timing_shift_fast = MODE=shift $(call own_sta,fast,FF) signoff/own/flat_timing.tcl
own_line_vt_share = python3 signoff/own/vt_share.py $(call own_view,rxpcs) $(call own_view,rxpcs_lane)
own_line_scan = $(own_final) THREADS=$(OWN_THREADS) tests/scan/run.sh
own_line_fourstate = $(own_final) tests/fourstate/run.sh
own_line_floorplan_lane = LEVEL=rxpcs_lane DATABASE=build/rxpcs_lane/stitch.odb \
  openroad -no_init -no_splash -exit -threads $(OWN_THREADS) signoff/check_floorplan.tcl
own_line_floorplan_top = LEVEL=rxpcs DATABASE=build/rxpcs/final.odb \
  openroad -no_init -no_splash -exit -threads $(OWN_THREADS) signoff/check_floorplan.tcl

.PHONY: signoff-own $(addprefix own-,$(own_lines))
signoff-own:
	@rm -rf $(OWN_DIR); mkdir -p $(OWN_DIR)
	@$(MAKE) --no-print-directory -k -j$(OWN_JOBS) $(addprefix own-,$(or $(OWN_ONLY),$(own_lines))) || true
	@failed=0; \
	for line in $(or $(OWN_ONLY),$(own_lines)); do \
	  echo "== $$line"; \
	  cat $(OWN_DIR)/$$line.log 2>/dev/null || echo "(no log)"; \
	  status=$$(cat $(OWN_DIR)/$$line.status 2>/dev/null); \
	  if [ "$$status" != 0 ]; then echo "FAIL $$line: exit status $${status:-missing}"; failed=1; fi; \
	done; \
	exit $$failed
$(addprefix own-,$(own_lines)): own-%:
	@echo "own: $* started"; start=$$(date +%s); \
	$(own_line_$*) > $(OWN_DIR)/$*.log 2>&1; status=$$?; \
	echo $$status > $(OWN_DIR)/$*.status; \
	echo "own: $* exit status $$status ($$(( $$(date +%s) - start )) s)"

# clock trees, routes and the finished layout of each level
FINISH := flow/stage_report.tcl

# $(1) target prefix, $(2) level, $(3) layouts of the level below
define finish_level

$(1)-cts: build/$(2)/cts.odb
$(1)-route: build/$(2)/routed.odb
$(1)-eco: build/$(2)/eco.odb
$(1)-final: build/$(2)/final.gds

build/$(2)/cts.hash: flow/cts.tcl flow/clock_trunk.tcl $$(FINISH) $$(COMMON) flow/config/$(2).tcl constraints/$(2).func.sdc constraints/$(2).sdc build/$(2)/placed.odb FORCE
	@$$(stamp)
build/$(2)/cts.odb: build/$(2)/cts.hash
	@$$(call run,$(2),cts,$$(OPENROAD) flow/cts.tcl)
	@cat build/$(2)/cts_slack.txt build/$(2)/cts_trees.txt

build/$(2)/routed.hash: flow/route.tcl $$(FINISH) $$(COMMON) flow/config/$(2).tcl $$(wildcard flow/config/$(2).route.tcl) constraints/$(2).func.sdc constraints/$(2).sdc build/$(2)/cts.odb FORCE
	@$$(stamp)
build/$(2)/routed.odb: build/$(2)/routed.hash
	@$$(call run,$(2),route,$$(OPENROAD_ROUTE) flow/route.tcl,$$(ROUTE_THREADS))
	@cat build/$(2)/global_route_slack.txt build/$(2)/global_route_trees.txt
	@grep -E "^Total +[0-9]" build/$(2)/route.log | tail -1
	@grep "Number of violations" build/$(2)/route.log | tail -1

build/$(2)/eco.hash: flow/eco.tcl flow/held_route.tcl flow/held_route_session.tcl $$(FINISH) $$(COMMON) flow/config/$(2).tcl $$(wildcard flow/config/$(2).route.tcl) constraints/$(2).func.sdc constraints/$(2).sdc build/$(2)/routed.odb FORCE
	@$$(stamp)
build/$(2)/eco.odb: build/$(2)/eco.hash
	@$$(call run,$(2),eco,$$(OPENROAD_ROUTE) flow/eco.tcl,$$(ROUTE_THREADS))
	@cat build/$(2)/eco_before_slack.txt
	@grep "Number of violations" build/$(2)/eco.log | tail -1

build/$(2)/final.hash: flow/finish.tcl flow/stream.py $$(FINISH) $$(COMMON) flow/config/$(2).tcl constraints/$(2).func.sdc constraints/$(2).sdc $(3) build/$(2)/$(4).odb FORCE
	@$$(stamp)
build/$(2)/final.odb build/$(2)/final.gds &: build/$(2)/final.hash
	@$$(call run,$(2),finish,FROM=$(4) $$(OPENROAD) flow/finish.tcl)
	@cat build/$(2)/final_slack.txt build/$(2)/final_trees.txt

endef

# pictures of the finished layouts
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
.PHONY: lane-image top-image
lane-image: build/rxpcs_lane/final.png
top-image: build/rxpcs/final.png
build/rxpcs_lane/final.png: build/rxpcs_lane/final.gds flow/layout_image.py
	$(KLAYOUT) -r flow/layout_image.py -rd gds=$< -rd image=$@ -rd width=400
build/rxpcs/final.png: build/rxpcs/final.gds flow/layout_image.py
	$(KLAYOUT) -r flow/layout_image.py -rd gds=$< -rd image=$@ -rd width=1296 -rd notch="270 104.976 432 174.96" \
	  -rd lefs=build/rxpcs_lane/views/rxpcs_lane.lef,$(SRAM_LEF)

# The top finishes from the trim stage (below), which follows the eco stage, the closing round and
# the retouch, mend and ease stages. The polish stage is not in the chain: on the layout of run
# top-ease-1 it left 133 router violations where it was given 20, and slew up to 443.7 ps. The lane
# routes clean and was signed off as routed, so it finishes from its routed database.
$(eval $(call finish_level,lane,rxpcs_lane,,routed))
$(eval $(call finish_level,top,rxpcs,build/rxpcs_lane/final.gds,trimmed))

# The top's closing eco round repairs the eco stage's database with every net extracted (tie nets,
# far leaf clock sinks, the electrical and timing repair) and routes again what it touched. Its
# first full run (run top-close-1) left a few nets routed round the die's edge by the incremental
# global route's guides; its second (run top-close-2), with such guides replaced by the nets' own
# boxes, stalled in its detailed route at 52 violations. Since run top-close-3 it routes only the
# nets that it touched, every other wire held (flow/held_route.tcl), in 35 minutes, and left 13
# shorts, which the retouch stage takes up.
.PHONY: top-close
top-close: build/rxpcs/closed.odb
build/rxpcs/closed.hash: flow/eco_close.tcl flow/held_route.tcl flow/spef_drop_nets.py $(FINISH) $(COMMON) flow/config/rxpcs.tcl flow/config/rxpcs.route.tcl constraints/rxpcs.func.sdc constraints/rxpcs.sdc build/rxpcs/eco.odb FORCE
	@$(stamp)
build/rxpcs/closed.odb: build/rxpcs/closed.hash
	@$(call run,rxpcs,close,$(OPENROAD_ROUTE) flow/eco_close.tcl,$(ROUTE_THREADS))
	@cat build/rxpcs/close_after_slack.txt
	@grep "Number of violations" build/rxpcs/close.log | tail -1

# The last eco stage on the closing round's database: its router violations and the timing that
# its extraction shows, repaired and routed with every other net held, each step in an OpenROAD
# session of its own (flow/eco_retouch.tcl, flow/held_route_session.tcl). Its fifth run (run
# top-close-4) left one short and met setup and hold at its extraction; the top finishes from it.
.PHONY: top-retouch
top-retouch: build/rxpcs/retouched.odb
build/rxpcs/retouched.hash: flow/eco_retouch.tcl flow/held_route_session.tcl flow/held_route.tcl flow/spef_drop_nets.py $(FINISH) $(COMMON) flow/config/rxpcs.tcl flow/config/rxpcs.route.tcl constraints/rxpcs.func.sdc constraints/rxpcs.sdc build/rxpcs/closed.odb FORCE
	@$(stamp)
build/rxpcs/retouched.odb: build/rxpcs/retouched.hash
	@$(call run,rxpcs,retouch,$(OPENROAD_ROUTE) flow/eco_retouch.tcl,$(ROUTE_THREADS))
	@cat build/rxpcs/retouch_after_slack.txt
	@grep "Number of violations" build/rxpcs/retouch.log | tail -1

# The mend stage on the retouch stage's database: faster Vt in place on the clock branches above the
# insertion limit and on two flops' slew, a buffer midway on five long nets, the router's last short
# routed again with a blockage over the cell's obstruction, and the trunk's M6 piece under rule
# M6.W.3's length extended (flow/eco_mend.tcl); every other net held. Its cleanup rounds free the
# neighbours of each violation within 2 um as well.
.PHONY: top-mend
top-mend: build/rxpcs/mended.odb
build/rxpcs/mended.hash: flow/eco_mend.tcl flow/held_route.tcl $(FINISH) $(COMMON) flow/config/rxpcs.tcl flow/config/rxpcs.route.tcl constraints/rxpcs.func.sdc constraints/rxpcs.sdc build/rxpcs/retouched.odb FORCE
	@$(stamp)
build/rxpcs/mended.odb: build/rxpcs/mended.hash
	@$(call run,rxpcs,mend,$(OPENROAD_ROUTE) flow/eco_mend.tcl,$(ROUTE_THREADS))
	@cat build/rxpcs/mend_after_slack.txt
	@grep "Number of violations" build/rxpcs/mend.log | tail -1

# The ease stage on the mend stage's database: the cells stacked against a supply stripe where the
# mend stage's last router report crowds, moved out of a band beside it; a buffer midway on each side
# of the ring clock's strip line and on other nets over the slew target; faster Vt in place on the
# worst setup paths, before routing and again on its own extraction (flow/eco_ease.tcl); every
# other net held, and cleanup rounds as in the mend stage.
.PHONY: top-ease
top-ease: build/rxpcs/eased.odb
build/rxpcs/eased.hash: flow/eco_ease.tcl flow/held_route.tcl $(FINISH) $(COMMON) flow/config/rxpcs.tcl flow/config/rxpcs.route.tcl constraints/rxpcs.func.sdc constraints/rxpcs.sdc build/rxpcs/mended.odb FORCE
	@$(stamp)
build/rxpcs/eased.odb: build/rxpcs/eased.hash
	@$(call run,rxpcs,ease,$(OPENROAD_ROUTE) flow/eco_ease.tcl,$(ROUTE_THREADS))
	@cat build/rxpcs/ease_after_slack.txt
	@grep "Number of violations" build/rxpcs/ease.log | tail -1

# The trim stage on the ease stage's database: faster Vt in place on the clock branches over the
# insertion target, a buffer on each net over the slew limit, a hold cell in front of each endpoint
# below +0.5 ps at FF, the nets that the router's checker finds in two-party markers on the ease
# stage's database (clock nets below the clock gates among them) routed again within guides over
# their own wires, M2 kept off the first track above the named macros' top edge, cleanup rounds,
# setup and hold steps in place after routing, and a slew step after routing with a routing round
# of its own for the buffers that it adds (flow/eco_trim.tcl); every other net held.
.PHONY: top-trim
top-trim: build/rxpcs/trimmed.odb
build/rxpcs/trimmed.hash: flow/eco_trim.tcl flow/held_route.tcl $(FINISH) $(COMMON) flow/config/rxpcs.tcl flow/config/rxpcs.route.tcl constraints/rxpcs.func.sdc constraints/rxpcs.sdc build/rxpcs/eased.odb FORCE
	@$(stamp)
build/rxpcs/trimmed.odb: build/rxpcs/trimmed.hash
	@$(call run,rxpcs,trim,$(OPENROAD_ROUTE) flow/eco_trim.tcl,$(ROUTE_THREADS))
	@cat build/rxpcs/trim_after_slack.txt
	@grep "Number of violations" build/rxpcs/trim.log | tail -1

# The polish stage on the ease stage's database: a buffer midway on nets over the slew target, a
# hold cell in front of each endpoint below +3 ps at FF, the nets that the ease stage's last router
# report names routed again alone (a blockage beside a macro's edge where a spacing marker meets it),
# faster Vt in place on the worst setup paths after routing (flow/eco_polish.tcl). Run on its own;
# the top does not finish from it (see above).
.PHONY: top-polish
top-polish: build/rxpcs/polished.odb
build/rxpcs/polished.hash: flow/eco_polish.tcl flow/held_route.tcl $(FINISH) $(COMMON) flow/config/rxpcs.tcl flow/config/rxpcs.route.tcl constraints/rxpcs.func.sdc constraints/rxpcs.sdc build/rxpcs/eased.odb FORCE
	@$(stamp)
build/rxpcs/polished.odb: build/rxpcs/polished.hash
	@$(call run,rxpcs,polish,$(OPENROAD_ROUTE) flow/eco_polish.tcl,$(ROUTE_THREADS))
	@cat build/rxpcs/polish_after_slack.txt
	@grep "Number of violations" build/rxpcs/polish.log | tail -1
