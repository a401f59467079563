# RELEASE 1.2 EDIT OF THE SLICE
# The trailer flags of a dropped new key. Net names are those of release
# 1.1's ECO netlist; each gate is checked before it is touched.

# NO SLOT (FLAG 2)
# The flag's set term is new_key & ~slot_free & key_room. The key-limit
# inhibit (A3) moves onto the term's reset input, which A1 already reads.
set slot_flag [d_driver {u_insert.flags[2]$_SDFF_PP0_}]
expect_cell $slot_flag AO32x1_ASAP7_75t_R {A1 net2026 A2 _11794_ A3 net2049 B1 net2026 B2 _11694_}
rewire $slot_flag A3 net2026

# OFFSET (FLAG 1)
# The flag's set term is the AND3 _21755_ of the lost offsets (C) with the
# inhibits by a key-limit drop (A, _11792_ = ~key_drop) and by a new key
# without a slot (B, _11795_). A new key that is dropped for either now also
# sets the flag when it has no room for an offset or a block, so each
# inhibit takes an OR with that lack:
#   A = found | key_room | ~c_valid | ~(offset_room & block_free)
#   B = _11795_ | ~(offset_room & block_free)
# The late inputs (found, and the forwarded slot state in _11794_) enter the
# last new gate before the AND3, and the rest is formed from registers.
expect_cell _21755_ AND3x1_ASAP7_75t_R {A _11792_ B _11795_ C _10288_ Y _11796_}
expect_cell _21751_ OR3x1_ASAP7_75t_R {A net1142 B net2049 C net1873 Y _11792_}
expect_cell _21754_ INVx1_ASAP7_75t_R {A _11794_ Y _11795_}
expect_cell rebuffer1140 INVx3_ASAP7_75t_R {Y net1140}
expect_cell rebuffer1872 INVx3_ASAP7_75t_R {Y net1872}
expect_cell _19550_ OA331x1_ASAP7_75t_R {Y _09573_}
expect_cell rebuffer632 INVx2_ASAP7_75t_R {Y net632}

rewire _21755_ A @flag_room_key
rewire _21755_ B @flag_room_slot
spare_gate room_slot NAND2x1_ASAP7_75t_R {A _11794_ B @flag_offset_ok Y @flag_room_slot}
spare_gate room_key NAND2x1_ASAP7_75t_R {A net1140 B @flag_key_early Y @flag_room_key}
spare_gate key_early NOR2x1_ASAP7_75t_R {A net2049 B @flag_valid_ok Y @flag_key_early}
spare_gate valid_ok NAND2x1_ASAP7_75t_R {A net1872 B @flag_offset_ok Y @flag_valid_ok}
spare_gate offset_ok NOR2x1_ASAP7_75t_R {A _09573_ B net632 Y @flag_offset_ok}
