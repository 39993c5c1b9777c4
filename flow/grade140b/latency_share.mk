# a copy of this release's lane whose shares lose bit 2, so that a share of 4 to 7 rows counts as 0 to 3: the
# hold then lets a last code owe more than the threshold, and streams and the directed owed_rows run must write
# headers later than 10 cycles after their last codes
LATENCY_SHARE_BAD := $(TRACE_LATENCY_OUT)/share_bit
LATENCY_SHARE_SRC := $(LATENCY_SHARE_BAD)/src

.PHONY: latency-trace-140b-share-bad

latency-trace-140b-share-bad: $(G140B_APPLIED) $(TRACE_LATENCY_INPUTS)
	rm -rf $(LATENCY_SHARE_BAD) && mkdir -p $(LATENCY_SHARE_BAD)/full $(LATENCY_SHARE_BAD)/directed
	cp -r $(G140B_SRC) $(LATENCY_SHARE_SRC)
	sed -i 's/assign share_value = (share_sum > 10.d7) ? 3.d7 : share_sum\[2:0\];/assign share_value = ((share_sum \& 10'"'"'h3fb) > 10'"'"'d7) ? 3'"'"'d7 : {1'"'"'b0, share_sum[1:0]};/' \
		$(LATENCY_SHARE_SRC)/rtl/lane/bronzite_front.sv
	grep -q "share_sum & 10'h3fb" $(LATENCY_SHARE_SRC)/rtl/lane/bronzite_front.sv
	$(call latency_files,$(LATENCY_SHARE_BAD)/files.f,$(LATENCY_SHARE_SRC),$(patsubst $(G140B_SRC)/%,$(LATENCY_SHARE_SRC)/%,$(G140B_LANE_RTL)))
	! grep -q "^$(G140B_SRC)/" $(LATENCY_SHARE_BAD)/files.f
	beats=tests/cases/streams/input.hex; \
	$(call simulate_logged,latency_tb,$(LATENCY_SHARE_BAD)/files.f,+case=streams +beats=$$beats +count=$$(wc -l < $$beats) \
		+define+END_UNKNOWN +trace=2,$(LATENCY_SHARE_BAD)/full/streams.log)
	$(call latency_directed_run,$(LATENCY_SHARE_BAD)/directed,$(LATENCY_SHARE_BAD)/files.f,owed_rows,$(TRACE_LATENCY_DIRECTED)/owed_rows,\
		+define+END_UNKNOWN +rate=$(TRACE_LATENCY_LINK_140) +depth=$(TRACE_LATENCY_BURST) +burst_at_release \
		+threshold=$(TRACE_LATENCY_THRESHOLD) +state=owed +state_needed=1 +trace=2)
	! python3 $(TRACE_LATENCY) summary --set "share full=$(LATENCY_SHARE_BAD)/full" \
		--directed "share directed=$(LATENCY_SHARE_BAD)/directed" --judge share > $(LATENCY_SHARE_BAD)/judged.txt
	grep "^HEADERS" $(LATENCY_SHARE_BAD)/full/streams.log $(LATENCY_SHARE_BAD)/directed/owed_rows.log
	grep -q "^HEADERS streams .*, [1-9][0-9]* over 10," $(LATENCY_SHARE_BAD)/full/streams.log
	grep -q "^HEADERS owed_rows .*, [1-9][0-9]* over 10," $(LATENCY_SHARE_BAD)/directed/owed_rows.log
	grep -q "later than 10 cycles after its last code" $(LATENCY_SHARE_BAD)/full/streams.log
	grep -q "^LATENCY FAIL" $(LATENCY_SHARE_BAD)/judged.txt
