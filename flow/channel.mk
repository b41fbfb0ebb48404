CHANNEL_FINAL = $(CHANNEL)/7_final.odb $(CHANNEL)/final.odb $(CHANNEL)/7_final.def $(CHANNEL)/7_final.v \
  $(CHANNEL)/7_final.spef $(CHANNEL)/7_final.sdc

.PHONY: cts-channel global-route-channel route-channel eco-channel final-channel gds-channel views-channel

cts-channel: place-channel
	@$(STAGE) cts-channel "$(CHANNEL)/5_1_cts.odb $(CHANNEL)/5_2_cts_repair.odb" \
	  "$(CHANNEL)/4_4_detail_place.odb flow/cts.tcl flow/report.tcl $(CHANNEL_SDC) $(OPENROAD_SETUP)" \
	  env LEVEL=rsd_channel $(OPENROAD) flow/cts.tcl

global-route-channel: cts-channel
	@$(STAGE) global-route-channel "$(CHANNEL)/6_1_global_route.odb $(CHANNEL)/route.guide" \
	  "$(CHANNEL)/5_2_cts_repair.odb flow/global_route.tcl flow/report.tcl $(CHANNEL_SDC) $(OPENROAD_SETUP)" \
	  env LEVEL=rsd_channel $(OPENROAD) flow/global_route.tcl

route-channel: global-route-channel
	@$(STAGE) route-channel "$(CHANNEL)/6_2_detail_route.odb" \
	  "$(CHANNEL)/6_1_global_route.odb $(CHANNEL)/route.guide flow/detail_route.tcl $(CHANNEL_SDC) $(OPENROAD_SETUP)" \
	  env LEVEL=rsd_channel $(OPENROAD) flow/detail_route.tcl

# repair on the extracted route, if anything falls short
eco-channel: route-channel
	@$(STAGE) eco-channel "$(CHANNEL)/6_3_eco.odb" \
	  "$(CHANNEL)/6_2_detail_route.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl scripts/eco_run.sh flow/report.tcl $(CHANNEL_SDC) $(OPENROAD_SETUP)" \
	  sh -c 'env LEVEL=rsd_channel EXTRACT_INPUT=6_2_detail_route $(OPENROAD) flow/extract.tcl && \
	    env LEVEL=rsd_channel scripts/eco_run.sh $(OPENROAD) flow/eco.tcl'

final-channel: eco-channel
	@$(STAGE) final-channel "$(CHANNEL_FINAL)" \
	  "$(CHANNEL)/6_3_eco.odb flow/finish.tcl flow/report.tcl $(CHANNEL_SDC) $(OPENROAD_SETUP)" \
	  env LEVEL=rsd_channel $(OPENROAD) flow/finish.tcl

gds-channel: final-channel
	@$(STAGE) gds-channel "$(CHANNEL)/final.gds" \
	  "$(CHANNEL)/7_final.def flow/gds.py $(VIEWS)" \
	  env LEVEL=rsd_channel klayout -zz -r flow/gds.py

# The abstract reads the newest numbered database, which is now the
# routed one, with its parasitics.
views-channel: gds-channel
	@$(MAKE) --no-print-directory abstract-channel
