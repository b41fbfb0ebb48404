TOP = build/rsd_top
ABSTRACT = build/abstract
TOP_SDC = constraints/rsd_top.sdc
TOP_SETUP = flow/top_load.tcl $(OPENROAD_SETUP)
ABSTRACT_VIEWS = $(ABSTRACT)/rsd_channel.lef $(ABSTRACT)/rsd_channel_ss.lib $(ABSTRACT)/rsd_channel_ff.lib \
  $(ABSTRACT)/rsd_channel_ss.latency_ps $(ABSTRACT)/rsd_channel_ff.latency_ps

# The abstract follows the newest database of the partition: placement
# until the partition is routed (the views that CI times the synthesized
# top against), the routed block after that.
NEWEST_CHANNEL = $$(ls $(CHANNEL)/[0-9]_*.odb | sort | tail -n 1)
ABSTRACT_INPUTS = $(NEWEST_CHANNEL) flow/top_abstract.tcl constraints/rsd_channel_views.sdc $(CHANNEL_SDC) flow/settings.tcl $(VIEWS)

.PHONY: abstract-channel abstract-channel-ss abstract-channel-ff abstract-channel-tt floorplan-top pdn-top place-top cts-top global-route-top route-top balance-top eco-top final-top gds-top check-floorplan-channel check-floorplan-top check-floorplan-fails check-floorplan-top-fails clean-top

abstract-channel: abstract-channel-ss abstract-channel-ff abstract-channel-tt

abstract-channel-ss: place-channel
	@$(STAGE) abstract-channel-ss "$(ABSTRACT)/rsd_channel.lef $(ABSTRACT)/rsd_channel_ss.lib $(ABSTRACT)/rsd_channel_ss.latency_ps" "$(ABSTRACT_INPUTS)" \
	  env LEVEL=rsd_channel CORNER=ss ABSTRACT_SOURCE=$(NEWEST_CHANNEL) $(OPENROAD) flow/top_abstract.tcl

abstract-channel-ff: place-channel
	@$(STAGE) abstract-channel-ff "$(ABSTRACT)/rsd_channel_ff.lib $(ABSTRACT)/rsd_channel_ff.latency_ps" "$(ABSTRACT_INPUTS)" \
	  env LEVEL=rsd_channel CORNER=ff ABSTRACT_SOURCE=$(NEWEST_CHANNEL) $(OPENROAD) flow/top_abstract.tcl

abstract-channel-tt: place-channel
	@$(STAGE) abstract-channel-tt "$(ABSTRACT)/rsd_channel_tt.lib $(ABSTRACT)/rsd_channel_tt.power_mw $(ABSTRACT)/rsd_channel_tt.latency_ps" "$(ABSTRACT_INPUTS)" \
	  env LEVEL=rsd_channel CORNER=tt ABSTRACT_SOURCE=$(NEWEST_CHANNEL) $(OPENROAD) flow/top_abstract.tcl

# The top is built on the routed partition's views, whatever the goal:
# views-channel routes the partition and writes its abstract and models
# from the routed database before the top's floorplan reads them.
floorplan-top: synth-top views-channel
	@$(STAGE) floorplan-top "$(TOP)/2_1_floorplan.odb" \
	  "$(TOP)/1_synth.v flow/top_floorplan.tcl $(TOP_SDC) $(ABSTRACT_VIEWS) $(TOP_SETUP)" \
	  env LEVEL=rsd_top $(OPENROAD) flow/top_floorplan.tcl

pdn-top: floorplan-top
	@$(STAGE) pdn-top "$(TOP)/3_pdn.odb" \
	  "$(TOP)/2_1_floorplan.odb flow/top_pdn.tcl $(TOP_SDC) $(ABSTRACT_VIEWS) $(TOP_SETUP)" \
	  env LEVEL=rsd_top $(OPENROAD) flow/top_pdn.tcl

place-top: pdn-top
	@$(STAGE) place-top "$(TOP)/4_4_detail_place.odb" \
	  "$(TOP)/3_pdn.odb flow/top_place.tcl flow/clock_port.tcl $(TOP_SDC) $(ABSTRACT_VIEWS) $(ABSTRACT)/rsd_channel_tt.power_mw $(TOP_SETUP)" \
	  env LEVEL=rsd_top $(OPENROAD) flow/top_place.tcl

cts-top: place-top
	@$(STAGE) cts-top "$(TOP)/5_1_cts.odb $(TOP)/5_2_cts_repair.odb" \
	  "$(TOP)/4_4_detail_place.odb flow/top_cts.tcl flow/top_clock.tcl flow/clock_balance.tcl flow/boundary_hold.tcl flow/report.tcl $(TOP_SDC) $(ABSTRACT_VIEWS) $(TOP_SETUP)" \
	  env LEVEL=rsd_top $(OPENROAD) flow/top_cts.tcl

global-route-top: cts-top
	@$(STAGE) global-route-top "$(TOP)/6_1_global_route.odb $(TOP)/route.guide" \
	  "$(TOP)/5_2_cts_repair.odb flow/top_route.tcl flow/boundary_hold.tcl flow/report.tcl $(TOP_SDC) $(ABSTRACT_VIEWS) $(TOP_SETUP)" \
	  env LEVEL=rsd_top $(OPENROAD) flow/top_route.tcl

route-top: global-route-top
	@$(STAGE) route-top "$(TOP)/6_2_detail_route.odb" \
	  "$(TOP)/6_1_global_route.odb $(TOP)/route.guide flow/detail_route.tcl $(TOP_SDC) $(ABSTRACT_VIEWS) $(TOP_SETUP)" \
	  env LEVEL=rsd_top $(OPENROAD) flow/detail_route.tcl

# the clock balanced again on the extracted route, in two passes, each
# routing again only the nets that it changed
balance-top: route-top
	@$(STAGE) balance-top "$(TOP)/6_2_balance.odb" \
	  "$(TOP)/6_2_detail_route.odb flow/extract.tcl flow/top_balance.tcl flow/clock_balance.tcl flow/top_clock.tcl flow/eco_route.tcl flow/report.tcl $(TOP_SDC) $(ABSTRACT_VIEWS) $(TOP_SETUP)" \
	  sh -c 'env LEVEL=rsd_top EXTRACT_INPUT=6_2_detail_route $(OPENROAD) flow/extract.tcl && \
	    env LEVEL=rsd_top BALANCE_INPUT=6_2_detail_route BALANCE_OUTPUT=6_2_balance_1 $(OPENROAD) flow/top_balance.tcl && \
	    env LEVEL=rsd_top EXTRACT_INPUT=6_2_balance_1 $(OPENROAD) flow/extract.tcl && \
	    env LEVEL=rsd_top BALANCE_INPUT=6_2_balance_1 BALANCE_OUTPUT=6_2_balance $(OPENROAD) flow/top_balance.tcl'

# repair on the extracted route, if anything falls short: hold first with
# the fast corner alone, as sign-off times it, in two rounds, then the
# rest with both corners, with hold judged at the slow one. The second
# round at the fast corner repairs what the first one's route moved: in
# runs J and K the first round repaired hold to 2 and 5 ps, and the
# rerouted neighbours left a bank's write data input wd_in[0] at -0.2 ps.
# A last round at the fast corner repairs only a miss (below 1 ps) that
# the rounds before left, so that no route of theirs goes unjudged at the
# corner that sign-off fails first. With nothing to repair, a round costs
# one extraction and one timing.
eco-top: balance-top
	@$(STAGE) eco-top "$(TOP)/6_3_eco.odb" \
	  "$(TOP)/6_2_balance.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl scripts/eco_run.sh flow/boundary_hold.tcl flow/one_corner.tcl flow/report.tcl $(TOP_SDC) $(ABSTRACT_VIEWS) $(TOP_SETUP)" \
	  sh -c 'env LEVEL=rsd_top EXTRACT_INPUT=6_2_balance $(OPENROAD) flow/extract.tcl && \
	    env LEVEL=rsd_top ECO_CORNERS=ff ECO_INPUT=6_2_balance ECO_OUTPUT=6_3_eco_hold_1 scripts/eco_run.sh $(OPENROAD) flow/eco.tcl && \
	    env LEVEL=rsd_top EXTRACT_INPUT=6_3_eco_hold_1 $(OPENROAD) flow/extract.tcl && \
	    env LEVEL=rsd_top ECO_CORNERS=ff ECO_INPUT=6_3_eco_hold_1 ECO_OUTPUT=6_3_eco_hold scripts/eco_run.sh $(OPENROAD) flow/eco.tcl && \
	    env LEVEL=rsd_top EXTRACT_INPUT=6_3_eco_hold $(OPENROAD) flow/extract.tcl && \
	    env LEVEL=rsd_top ECO_INPUT=6_3_eco_hold ECO_OUTPUT=6_3_eco_both ECO_HOLD_CORNERS=ss scripts/eco_run.sh $(OPENROAD) flow/eco.tcl && \
	    env LEVEL=rsd_top EXTRACT_INPUT=6_3_eco_both $(OPENROAD) flow/extract.tcl && \
	    env LEVEL=rsd_top ECO_CORNERS=ff ECO_INPUT=6_3_eco_both ECO_HOLD_TRIGGER=1 scripts/eco_run.sh $(OPENROAD) flow/eco.tcl'

final-top: eco-top
	@$(STAGE) final-top "$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final_ss.spef $(TOP)/final_ff.spef $(TOP)/final.sdc" \
	  "$(TOP)/6_3_eco.odb flow/top_finish.tcl flow/corner_report.tcl flow/one_corner.tcl flow/top_clock.tcl flow/report.tcl $(TOP_SDC) $(ABSTRACT_VIEWS) $(TOP_SETUP)" \
	  sh -c 'env LEVEL=rsd_top $(OPENROAD) flow/top_finish.tcl && \
	    env LEVEL=rsd_top CORNER=ss $(OPENROAD) flow/corner_report.tcl && \
	    env LEVEL=rsd_top CORNER=ff $(OPENROAD) flow/corner_report.tcl'

# The partition goes in as its routed GDS.
gds-top: final-top gds-channel
	@$(STAGE) gds-top "$(TOP)/final.gds" \
	  "$(TOP)/final.def flow/top_gds.py $(ABSTRACT)/rsd_channel.lef $(CHANNEL)/final.gds $(VIEWS)" \
	  klayout -zz -r flow/top_gds.py

# floorplan and scan targets on the placed databases
CHECK_FLOORPLAN = scripts/check_floorplan.tcl
CHANNEL_CHECKED ?= $(CHANNEL)/4_4_detail_place.odb
TOP_CHECKED ?= $(TOP)/4_4_detail_place.odb

check-floorplan-channel: place-channel
	env LEVEL=rsd_channel CHECK_ODB=$(CHANNEL_CHECKED) $(OPENROAD) $(CHECK_FLOORPLAN)

check-floorplan-top: place-top
	env LEVEL=rsd_top CHECK_ODB=$(TOP_CHECKED) $(OPENROAD) $(CHECK_FLOORPLAN)

# The check must fail on a partition with one block buffer bank turned
# the wrong way; this target passes only when it does.
check-floorplan-fails: place-channel
	@mkdir -p build/logs
	@if env LEVEL=rsd_channel CHECK_ODB=$(CHANNEL_CHECKED) CHECK_EDIT=tests/cases/floorplan_turned_bank.tcl \
	    $(OPENROAD) $(CHECK_FLOORPLAN) > build/logs/check-floorplan-fails.log 2>&1; then \
	  echo "check-floorplan-fails: the check passed a turned bank"; exit 1; \
	fi
	@grep "^MISS .* is R0, not MY" build/logs/check-floorplan-fails.log
	@echo "check-floorplan-fails: the check failed on the turned bank, as it must"

# The same for the top without its south strip.
check-floorplan-top-fails: place-top
	@mkdir -p build/logs
	@if env LEVEL=rsd_top CHECK_ODB=$(TOP_CHECKED) CHECK_EDIT=tests/cases/floorplan_no_strip.tcl \
	    $(OPENROAD) $(CHECK_FLOORPLAN) > build/logs/check-floorplan-top-fails.log 2>&1; then \
	  echo "check-floorplan-top-fails: the check passed a top without its south strip"; exit 1; \
	fi
	@grep "^MISS no row of the south strip runs under" build/logs/check-floorplan-top-fails.log
	@echo "check-floorplan-top-fails: the check failed on the top without its south strip, as it must"

clean-top:
	rm -rf $(TOP) $(ABSTRACT) build/stamps/*-top.md5 build/stamps/abstract-channel-*.md5
