# ----------------------------------------------------------------------
# slice.tcl   Slice placement settings
# ----------------------------------------------------------------------

# One flop-wide column per stage or lane, room for the widest scan flop
set slice_width  1.458
set slice_pitch  1.512

# FFT tiers of a band: lanes from west to east and the distance of the
# tier's north edge below the band's north edge. The 32-deep delay line has
# a tier of its own, the 16- to 1-deep lines share the next.
set fft_tiers {
  1 {input stage1.delay stage1.out} 6.0
  2 {stage2.delay stage2.out twiddle1.out stage3.delay stage3.out stage4.delay stage4.out
     twiddle2.out stage5.delay stage5.out stage6.delay stage6.out} 20.0
}

# Booth sum and carry registers outside the FFT pipes
set booth_region_west jones
set booth_region_east jones
