# Bad input for the reset simulation's self-test: ctl_bvalid takes its reset
# from one more clk_lite register stage, so with ctl_aresetn alone it
# reaches 0 on the second clk_lite edge rather than the first, and is still
# 0 at the end of the reset
/^ *assign lite_rst = !core_rst_n || !ctl_aresetn;$/a\
  logic late_lite_rst;\
  always_ff @(posedge clk_lite) late_lite_rst <= lite_rst;
/^ *if (lite_rst) begin$/{
N
s/if (lite_rst) begin\n\( *ctl_bvalid <= 1'b0;\)$/if (late_lite_rst) begin\n\1/
}
