# TREE CELLS
# A strong LVT buffer throughout keeps the insertion delay short and the edges
# sharp on the long runs under the bank row.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5              ;# the layer that carries most of the tree

# TARGETS
set clock_max_skew 30                ;# ps, the whole tree at SS
set clock_max_slew 70                ;# ps at SS at the register pins, 60 at TT

# ROOT GATES
# The three gates that feed the bank, lane and back-end trees stand at the
# clock entry, so that each tree starts from the same point.
set clock_root_gates {u_gate_bank.u_icg u_gate_lane.u_icg u_gate_back.u_icg}
set clock_entry_port clk

# BALANCE
# The fabric tree is half as deep as the core tree. It is brought level for
# shift mode, where one clock drives both.
set clock_short hclk
set clock_short_port hclk
set clock_reference clk
set clock_delay_buffer BUFx4_ASAP7_75t_L

# REPAIR
# Sign-off's extraction reads the worst hold paths, into the SRAM pins, up to
# 8 ps worse than global routing's estimate. The tree and routing stages keep
# this margin, and the ECO after routing repairs to it again on the extracted
# wires, which sign-off reads within 2 ps.
set setup_margin 5                   ;# ps
set hold_margin 16                   ;# ps
