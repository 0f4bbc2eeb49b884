[[coverage.exclude]]
module = "link_sequencer"
text = ["default: begin"]
reason = "state_q is loaded only with the four named states from a synchronous reset, so the default item of the bring-up case never runs"
