# Bad input for the reset simulation's self-test: the control domain takes
# rst_n from a reset stage of its own on clk_lite in place of the third
# clk stage. When the fourth clk edge with rst_n low is a clk_lite edge, the
# ctl_ outputs then reach their reset levels one edge late, on the fifth. In
# the other phase, and from an unknown lite_phase, they are on time.
/^  rme_control u_control ($/i\
  logic control_rst_n;\
  always_ff @(posedge clk_lite) control_rst_n <= partition_rst_n;\

/^  rme_control u_control ($/,/^  );$/s/\.core_rst_n      (core_rst_n),$/.core_rst_n      (control_rst_n),/
