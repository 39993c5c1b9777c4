# each bound of the header rule's port budget taken out of a copy of this release's lane by the edit in
# flow/grade140b/latency_terms/TERM.sed; the copy's lane run of one case must then fail at that term's assertion
LATENCY_TERMS_OUT := $(BUILD)/latency_terms
LATENCY_TERMS_EDITS := flow/grade140b/latency_terms

# term: file edited, case run, message, and the input of the run where it is not one beat per cycle
LATENCY_TERM_threshold := bronzite_packer.sv streams
LATENCY_TERM_threshold_MESSAGE := rows owed at a last code above the threshold
# the share reaches the hold of a 4-code macroblock's last code with no cycle to spare, so one more register
# between the count and the hold lets a last code pass over the threshold at the link's rate
LATENCY_TERM_late := bronzite_packer.sv streams
LATENCY_TERM_late_MESSAGE := rows owed at a last code above the threshold
LATENCY_TERM_late_ARGS := +rate=$(TRACE_LATENCY_LINK_140) +depth=$(TRACE_LATENCY_BURST)
LATENCY_TERM_growth := bronzite_packer.sv floor_p_vector
LATENCY_TERM_growth_MESSAGE := rows owed grew without a last code or a unit record
LATENCY_TERM_handover := bronzite_front.sv floor_skip
LATENCY_TERM_handover_MESSAGE := rows owed changed at a record take
LATENCY_TERM_wrap := bronzite_records.sv floor_p_vector
LATENCY_TERM_wrap_MESSAGE := rows owed count wrapped
LATENCY_TERM_rest := bronzite_front.sv errors
LATENCY_TERM_rest_MESSAGE := rows owed with no macroblock pending
LATENCY_TERM_buffer := bronzite_ring.sv streams
LATENCY_TERM_buffer_MESSAGE := packer read waited for buffer space with a row ahead of a header unread
LATENCY_TERM_ring := bronzite_lane_arbiter.sv streams
LATENCY_TERM_ring_MESSAGE := ring write granted ahead of a packer read
LATENCY_TERM_input := bronzite_lane_arbiter.sv streams
LATENCY_TERM_input_MESSAGE := input word waited more than four cycles for the port
LATENCY_TERM_prefetch := bronzite_lane_arbiter.sv workload
LATENCY_TERM_prefetch_MESSAGE := prefetch read granted ahead of a packer read

LATENCY_TERMS := threshold late growth handover wrap rest buffer ring input prefetch

.PHONY: latency-terms-140b-bad $(addprefix latency-term-bad-,$(LATENCY_TERMS))
latency-terms-140b-bad: $(addprefix latency-term-bad-,$(LATENCY_TERMS))
	@echo "every term's assertion fires on a lane copy without its bound: $(LATENCY_TERMS)"

# the edit must change the copy, the run must reach its case and exit 1, and the term's own message must be in its log
$(addprefix latency-term-bad-,$(LATENCY_TERMS)): latency-term-bad-%: $(G140B_APPLIED) $(TRACE_LATENCY_INPUTS) $(LATENCY_TERMS_EDITS)/%.sed
	rm -rf $(LATENCY_TERMS_OUT)/$* && mkdir -p $(LATENCY_TERMS_OUT)/$*
	cp -r $(G140B_SRC)/rtl $(LATENCY_TERMS_OUT)/$*/rtl
	sed -i -f $(LATENCY_TERMS_EDITS)/$*.sed $(LATENCY_TERMS_OUT)/$*/rtl/lane/$(word 1,$(LATENCY_TERM_$*))
	! cmp -s $(G140B_SRC)/rtl/lane/$(word 1,$(LATENCY_TERM_$*)) $(LATENCY_TERMS_OUT)/$*/rtl/lane/$(word 1,$(LATENCY_TERM_$*))
	$(call latency_files,$(LATENCY_TERMS_OUT)/$*/files.f,$(LATENCY_TERMS_OUT)/$*,\
		$(patsubst $(G140B_SRC)/%,$(LATENCY_TERMS_OUT)/$*/%,$(G140B_LANE_RTL)))
	$(call latency_cases,$(LATENCY_TERMS_OUT)/$*/full,$(LATENCY_TERMS_OUT)/$*/files.f,+define+END_UNKNOWN +trace=2 \
		$(LATENCY_TERM_$*_ARGS))
	grep -q "^CASE $(word 2,$(LATENCY_TERM_$*)) " $(LATENCY_TERMS_OUT)/$*/full/$(word 2,$(LATENCY_TERM_$*)).log
	grep -q "^exit 1$$" $(LATENCY_TERMS_OUT)/$*/full/$(word 2,$(LATENCY_TERM_$*)).log
	grep -q "$(LATENCY_TERM_$*_MESSAGE)" $(LATENCY_TERMS_OUT)/$*/full/$(word 2,$(LATENCY_TERM_$*)).log
	@echo "$*: $(word 2,$(LATENCY_TERM_$*)) fails at \"$(LATENCY_TERM_$*_MESSAGE)\""

$(foreach term,$(LATENCY_TERMS),$(eval latency-term-bad-$(term): TRACE_LATENCY_CASES := $(word 2,$(LATENCY_TERM_$(term)))))
