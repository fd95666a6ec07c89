# Applied to the copy of the RTL that the four-state reset simulation builds.
# Icarus Verilog 13 rejects a bare genvar compared inside a port expression
# of a generate loop (rme_walk.sv, the merge context's back_done), and then
# every later port of that instance; the same comparison with both sides cast
# to CTX_W bits, as the other ports of that instance write it, builds. The
# genvar runs from 0 to 11 and MERGE_CTX is 11, so both forms are equal.
s/(back_done \&\& c == MERGE_CTX)/(back_done \&\& CTX_W'(c) == CTX_W'(MERGE_CTX))/
