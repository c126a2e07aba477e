# SETUP REPAIR IN PLACEMENT
# Placement's repair_design leaves fanout trees of sg13g2_buf_1 cells behind
# high-fanout registers: on the fifth placement 1.5 ns of the worst path went
# to three of them, while the same path in the other engine met by 0.79 ns.
# The placed top is therefore repaired for setup once, with ideal clocks,
# before detailed placement legalizes it. Hold waits for the tree.
repair_timing_helper -setup
