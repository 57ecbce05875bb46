# A chain list with a line that has lost its tab separators.
lappend chain_lines "3 clk_dsp 17 u_phase.phase"
