r03: reset ports without buffers
================================

The first routed layout passed slack, clocks, routing and antenna in
`signoff run --only slack,electrical,clocks,routing,antenna`, and failed one
electrical item: rst_dsp_n and rst_cfg_n reached logic with no buffer at the
port. Setup repair after the tree had removed the port buffers that
placement inserted, because the reset paths had slack to spare.

Fix (flow/cts.tcl): each data port's buffer is marked dont_touch before
repair. The rerun passed electrical with setup slack +1.051 ns, hold +0.041 ns
(fast), clock latency 1.258 ns and skew 0.070 ns as sign-off counts them. A
DRC run of the same layout (`--only drc`, main and extra rules, 26 minutes)
found 0 markers.
