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
# A new key that is dropped for its key limit or a slot now also sets the
# flag when it has no room for an offset or a block. The old term stays on
# A2 of the flag's OA21; the new one joins the held flag on A1:
#   blocked  = ~(_11792_ & _11795_)   key limit or no slot (late: found, slot state)
#   room_any = ~(blocked & (~offset_room | ~block_free))
#   held     = flag | ~room_any
set offset_flag [d_driver {u_insert.flags[1]$_SDFF_PP0_}]
expect_cell $offset_flag OA21x2_ASAP7_75t_R {A1 _11692_ A2 _11796_ B net2026}
expect_cell _21654_ INVx1_ASAP7_75t_R {A _00271_ Y _11692_}
expect_cell _21751_ OR3x1_ASAP7_75t_R {Y _11792_}
expect_cell _21754_ INVx1_ASAP7_75t_R {A _11794_ Y _11795_}
expect_cell _19550_ OA331x1_ASAP7_75t_R {Y _09573_}
expect_cell rebuffer632 INVx2_ASAP7_75t_R {Y net632}

rewire $offset_flag A1 @flag_offset_held
spare_gate held NAND2x1_ASAP7_75t_R {A _00271_ B @flag_room_any Y @flag_offset_held}
spare_gate room_any OAI21x1_ASAP7_75t_R {A1 _09573_ A2 net632 B @flag_blocked Y @flag_room_any}
spare_gate blocked NAND2x1_ASAP7_75t_R {A _11792_ B _11795_ Y @flag_blocked}
