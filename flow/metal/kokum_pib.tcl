# RELEASE 1.2 EDIT OF THE TOP
# Register REVISION at ring address 0x01 of the top ring node. Net names are
# those of release 1.1's ECO netlist; each gate is checked before it is
# touched. QN of a frame address register is the bit inverted. The gates are
# taken from the registers back, so that each spare lies near what it feeds.
#
# The node stands in the gap between slices 2 and 3, whose clusters hold
# AOI22, OAI22 and inverters only; the nearest NAND2 and NOR2 stand in the
# north channel, up to 95 um off, where the first edit's wires broke the
# slew limit. So a NAND2 is an AOI22 and a NOR2 an OAI22 with each input on
# both pins of its pair.

# GATES OF RELEASE 1.1
expect_cell {u_top_ring.u_frame.frame_address[0]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {QN _02121_}
expect_cell {u_top_ring.u_frame.frame_address[1]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {QN _02122_}
expect_cell {u_top_ring.u_frame.frame_address[2]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {QN _02123_}
expect_cell {u_top_ring.u_frame.frame_address[3]$_DFFE_PP_} SDFHx1_ASAP7_75t_L {QN _02124_}
expect_cell _35381_ INVx1_ASAP7_75t_R {A _02121_ Y _12929_}
expect_cell _37122_ AND4x1_ASAP7_75t_R {A _02125_ B _02126_ C _02127_ D _02128_ Y _14670_}
expect_cell _37131_ OA33x2_ASAP7_75t_R {Y _14679_}
expect_cell _37132_ OR5x1_ASAP7_75t_R {A _14679_ Y _14680_}
expect_cell rebuffer6016 INVx8_ASAP7_75t_R {A _14698_ Y net6016}

# READ DATA
# A read of 0x01 loads 0x0000_0102 into the frame word, whose bits read 0 at
# an unmapped address before, so bits 1 and 8 take an OR with the read strobe
# at 0x01. net6016 is the read strobe inverted.
foreach {bit gate net} {1 _37360_ _14908_ 8 _37588_ _15136_} {
  set register "u_top_ring.u_frame.frame_word\[$bit\]\$_DFFE_PP_"
  expect_cell $register SDFHx1_ASAP7_75t_L [list D $net]
  expect_cell $gate AO222x2_ASAP7_75t_R [list Y $net]
  rewire $register D @revision_word$bit
  spare_gate word${bit}_set INVx2_ASAP7_75t_R [list A @revision_word${bit}_n Y @revision_word$bit]
  spare_gate word${bit}_clear OAI22x1_ASAP7_75t_R [list A1 $net A2 @revision_read B1 $net B2 @revision_read Y @revision_word${bit}_n]
}
spare_gate read_strobe OAI22x1_ASAP7_75t_R {A1 @revision_other A2 net6016 B1 @revision_other B2 net6016 Y @revision_read}
spare_gate address_other AOI22x1_ASAP7_75t_R {A1 @revision_nibble A2 _14670_ B1 @revision_nibble B2 _14670_ Y @revision_other}

# ADDRESS_MAPPED
# The mapped term (_14679_) has one load, the OR5 that clears bit 6 of the
# operation byte; it now reads mapped | (address == 0x01).
rewire _37132_ A @revision_mapped
spare_gate mapped INVx2_ASAP7_75t_R {A @revision_unmapped Y @revision_mapped}
spare_gate unmapped AOI22x1_ASAP7_75t_R {A1 @revision_nibble A2 _14670_ B1 _14679_ B2 _14679_ Y @revision_unmapped}

# ADDRESS 0x01
# Bits 7:4 are zero (_14670_) and the low nibble is 1.
spare_gate nibble_one OAI22x1_ASAP7_75t_R {A1 @revision_high A2 @revision_low B1 @revision_high B2 @revision_low Y @revision_nibble}
spare_gate nibble_high AOI22x1_ASAP7_75t_R {A1 _02124_ A2 _02123_ B1 _02124_ B2 _02123_ Y @revision_high}
spare_gate nibble_low AOI22x1_ASAP7_75t_R {A1 _02122_ A2 _12929_ B1 _02122_ B2 _12929_ Y @revision_low}
