# placed slack by path group of release 2.1's lane at the slow corner, ideal clocks, on the same script as release 2.0's
.PHONY: path-groups-lane_140b
path-groups-lane_140b: lane_140b/lane-detail
	$(LANE_STAGE_ENV) STAGE_IN=$(LANE_140B)/3_4_detail.odb STAGE_OUT=$(LANE_140B)/paths_func.tsv \
		REPORT_SDC=constraints/lane_140_func.sdc $(call layout,flow/grade140/path_groups.tcl,$(LANE_140B)/paths_func.log)
	python3 scripts/path_groups.py $(LANE_140B)/paths_func.tsv | tee $(LANE_140B)/path_groups.txt
