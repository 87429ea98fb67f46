# ============================================================================
# edit.sed  Netlist whose sync completion leaves two cycles late
# ============================================================================

# Each completion output buffer takes its input through two inverting flops
# on the fabric clock, so every completion field is delayed alike.
s/(BUFx[0-9a-z]+_ASAP7_75t_[A-Z]+) +([^ ]+) +\(\.A\(([^)]+)\),\s*\.Y\((cpl_[a-z]+(\[[0-9]+\])?)\)\);/DFFHQNx1_ASAP7_75t_R \2_late0 (.CLK(clk), .D(\3), .QN(\2_late0_q));\n DFFHQNx1_ASAP7_75t_R \2_late1 (.CLK(clk), .D(\2_late0_q), .QN(\2_late1_q));\n \1 \2 (.A(\2_late1_q),\n    .Y(\4));/g
