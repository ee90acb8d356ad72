# TREE CELLS
# A strong LVT buffer throughout keeps the insertion delay short and the edges
# sharp on the long runs under the bank row.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5              ;# the layer that carries most of the tree
set clock_bank_buffer BUFx12f_ASAP7_75t_L ;# drives one bank's 25 fF clock pin from the foot of the bank

# TARGETS
set clock_max_skew 30                ;# ps, the whole tree at SS
set clock_max_slew 70                ;# ps at SS at the register pins, 60 at TT

# ROOT GATES
# The three gates that feed the bank, lane and back-end trees stand at the
# clock entry beside the root buffer, which drives them and the head of the
# ungated branch. No buffer lies between the root buffer and a gate, so only
# the root buffer runs through idle above the gated trees.
set clock_root_gates {u_gate_bank.u_icg u_gate_lane.u_icg u_gate_back.u_icg}
set clock_root_gate_master ICGx5_ASAP7_75t_SL ;# fixed cells are not resized, and ICGx1 takes 9 ps more setup
set clock_entry_port clk

# BALANCE
# The fabric tree is half as deep as the core tree. It is brought level for
# shift mode, where one clock drives both.
set clock_short hclk
set clock_short_port hclk
set clock_reference clk
set clock_delay_buffer BUFx4_ASAP7_75t_L

# REPAIR
# Hold is bought once, on extracted wires. The tree and routing stages mend
# only real misses on their estimates, and the ECO brings every end to the
# margin, without padding the ends that already meet it. Sign-off, with its
# own extraction and the shift mode's port budgets, reads the worst paths up
# to 6.1 ps below the margin: at the capture inputs 4.5 ps of extraction,
# 1.1 ps of port budget and 0.5 ps that the repair leaves short. The margin
# so leaves about 11 ps at sign-off.
set setup_margin 5                   ;# ps
set hold_margin_estimate 0           ;# ps, tree and routing stages
set hold_margin 17                   ;# ps, ECO on extracted wires

# When the bank pins hung on register leaves, up to 48 um from the leaf's
# buffer, sign-off read their clock about 5 ps later than the flow's
# extraction. Each pin now has a buffer of its own about 5 um away, and the
# ECO still repairs hold at the banks with this clock uncertainty, the
# clocks' own 8 ps and those 5 ps.
set bank_hold_uncertainty 13         ;# ps

# THRESHOLD RECOVERY
# Setup slack that the ECO keeps on every path when it gives cells a slower
# flavor. Sign-off reads the worst path up to 6 ps below it, so the margin
# leaves 20 ps at sign-off.
set vt_margin 30                     ;# ps
set vt_rounds 3                      ;# sweeps, each followed by the give-back
