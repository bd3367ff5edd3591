# spare cell groups
set spare_prefix spare

# kind, cell and count of each group's cells, the flop first so that its reset
# lands on a tie-low net
set spare_mix {
    flop sg13g2_sdfrbpq_1 1
    mux sg13g2_mux2_1 2
    nand sg13g2_nand2_1 1
    nor sg13g2_nor2_1 1
    xor sg13g2_xor2_1 1
    aoi sg13g2_a21oi_1 1
    inv sg13g2_inv_1 1
    buf sg13g2_buf_1 1
    delay sg13g2_dlygate4sd3_1 1
    diode sg13g2_antennanp 1}

# Each of the 22 tied inputs of a group has a tie cell of its own, so that no
# tie net passes through one spare input on its way to another and every spare
# can be taken alone: the first 16 inputs in the order of the mix are tied low,
# the last 6 high. Kind, cell, output pin and count.
set spare_ties {tielo sg13g2_tielo L_LO 16 tiehi sg13g2_tiehi L_HI 6}

# Every row must lie within the cover of a group's target, which leaves 10 um
# of the 150 um reach to the spread of a group and its offset from the target.
set spare_cover 140.0
set spare_pitch 135.0
set spare_phases 4

# free room is looked up in bins of this size, this far around each target
set spare_bin 5.0
set spare_search 45.0
set spare_group_width 30.0
