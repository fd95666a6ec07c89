# Bad input for the reset simulation's self-test: media_req_valid takes its
# reset from one more register stage, so it reaches 0 on the fifth clk edge
# with rst_n low rather than by the fourth, and is still 0 at the end of the
# reset
/^ *\/\/ E8: exit register$/{
i\
  logic late_rst_n;\
  always_ff @(posedge clk) late_rst_n <= core_rst_n;
n
n
s/if (!core_rst_n)/if (!late_rst_n)/
}
