# Back-end stages, GDS and picture

$(eval $(call layout_stage,stitch,$(BUILD_ROOT)/%/6_dplace.odb,flow/$$*/backend.tcl flow/report.tcl flow/scan_chains.tcl,7_stitch))
$(eval $(call layout_stage,cts,$(BUILD_ROOT)/%/7_stitch.odb,flow/$$*/backend.tcl flow/report.tcl flow/clocks.tcl flow/clock_fanout.tcl flow/hold.tcl flow/scan_enable.tcl,8_cts))
$(eval $(call layout_stage,groute,$(BUILD_ROOT)/%/8_cts.odb,flow/$$*/backend.tcl flow/timing.tcl flow/hold.tcl flow/scan_enable.tcl,9_groute))
$(eval $(call layout_stage,droute,$(BUILD_ROOT)/%/9_groute.odb,flow/$$*/backend.tcl flow/timing.tcl,10_droute))

# The ECO stage repairs the routed database, hold at the fast corner in the
# partition and slew, load and setup at the slow corner in the top, and the
# finish stage reads its database
$(eval $(call layout_stage,eco,$(BUILD_ROOT)/%/10_droute.odb,flow/$$*/backend.tcl flow/timing.tcl flow/eco_edit.tcl,10_eco))
$(eval $(call layout_stage,finish,$(BUILD_ROOT)/%/10_eco.odb,flow/$$*/backend.tcl flow/timing.tcl flow/clocks.tcl flow/clock_fanout.tcl flow/extract.tcl flow/scan_chains.tcl,11_final))

# The finish stage writes the DEF, netlist and parasitics beside its database
$(BUILD_ROOT)/%/11_final.def $(BUILD_ROOT)/%/11_final.v: $(BUILD_ROOT)/%/11_final.odb ;

# GDS: the routed DEF with the kit's cell and SRAM layouts, merged by KLayout.
# Both levels' scripts import the steps that they share from GDS_COMMON.
GDS_RUN = python3 flow/gds.py
GDS_COMMON := flow/def_to_gds.py

$(BUILD_ROOT)/%/.stamps/gds: $(BUILD_ROOT)/%/11_final.def FORCE
	@$(STAMP) $@ $< flow/gds.py $(GDS_COMMON)

$(BUILD_ROOT)/%/11_final.gds: $(BUILD_ROOT)/%/.stamps/gds
	$(GDS_RUN) $(BUILD_ROOT)/$*/11_final.def $@ $* 2>&1 | tee $(BUILD_ROOT)/$*/logs/gds.log

.PHONY: route-prx_part gds-prx_part
route-prx_part: $(BUILD_ROOT)/prx_part/11_final.def
	@grep -h "setup WNS" $(addprefix $(BUILD_ROOT)/prx_part/logs/,cts.log groute.log droute.log eco.log finish.log)
gds-prx_part: $(BUILD_ROOT)/prx_part/11_final.gds

# Picture of the routed partition, drawn by OpenROAD from the router's DEF.
# The top's, which needs the partition's abstract, is image-prx_top.
IMAGE_WIDTH := 330
.PHONY: picture-prx_part
picture-prx_part: $(BUILD_ROOT)/prx_part/11_final.def
	QT_QPA_PLATFORM=offscreen PRX_LEVEL=prx_part PRX_BUILD=$(BUILD_ROOT)/prx_part PRX_IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  openroad -exit -no_init flow/picture.tcl 2>&1 | tee $(BUILD_ROOT)/prx_part/logs/picture.log
	@ls -l $(BUILD_ROOT)/prx_part/prx_part.png
