# Bad input for the reset simulation's self-test: ctl_bvalid loses its reset
/^ *if (lite_rst) begin$/{
n
/^ *ctl_bvalid <= 1'b0;$/d
}
