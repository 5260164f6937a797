# VECTOR_LATENCY_MAX CLEARED BY A WRITE
# A write performed to 0x00B0 is the register port's access strobe with its
# write flag and the held address 0x00B0 (bits 7, 5 and 4 set). The
# decode stands beside the register port's registers and drives the clear
# through a buffer to the extrapolator.
set access  port.reg_access\$_DFF_PP0_/Q
set write   port.reg_write\$_DFFE_PP0P_/Q
for { set bit 0 } { $bit < 16 } { incr bit } {
  set address($bit) "port.reg_address\[$bit\]\$_DFFE_PP0P_/Q"
}

gate nor2  meco_zero_15_14   $address(15) $address(14)
gate nor2  meco_zero_13_12   $address(13) $address(12)
gate nor2  meco_zero_11_10   $address(11) $address(10)
gate nor2  meco_zero_9_8     $address(9) $address(8)
gate nor2  meco_zero_6_3     $address(6) $address(3)
gate nor2  meco_zero_2_1     $address(2) $address(1)
gate inv   meco_zero_0       $address(0)
gate nand2 meco_high_zero_n  meco_zero_15_14 meco_zero_13_12
gate nand2 meco_mid_zero_n   meco_zero_11_10 meco_zero_9_8
gate nand2 meco_low_zero_n   meco_zero_6_3 meco_zero_2_1
gate nand2 meco_ones_n       $address(7) $address(5)
gate nand2 meco_access_n     $address(4) $access
gate nand2 meco_write_n      $write meco_zero_0
gate nor2  meco_upper        meco_high_zero_n meco_mid_zero_n
gate nor2  meco_lower        meco_low_zero_n meco_ones_n
gate nor2  meco_strobe       meco_access_n meco_write_n
gate and2  meco_address_hit  meco_upper meco_lower
gate and2  meco_clear_local  meco_address_hit meco_strobe
gate buf_8 meco_clear        meco_clear_local

# A latency counted in the same cycle is kept: each bit loads the age of the
# request shown first in that cycle, or 0, while the clear is high.
set shown  extrapolator.shown\$_DFF_PP0_/Q
set valid  extrapolator.u_fetch_queue.out_valid\$_DFFE_PP0P_/Q
gate inv   meco_not_shown    $shown
gate and2  meco_first_show   $valid meco_not_shown

for { set bit 0 } { $bit < 6 } { incr bit } {
  set register "extrapolator.vector_latency_max\[$bit\]\$_DFFE_PP0P_"
  gate and2 meco_counted_$bit meco_first_show "extrapolator.age\[0\]\[$bit\]\$_DFFE_PP0P_/Q"
  gate mux2 meco_next_$bit    [pin_net $register/D] meco_counted_$bit meco_clear -to $register
  rewire $register/D meco_next_$bit
}

# The mux spares near the register run out after six bits, so the last two
# are built as NAND-NAND muxes, on the clear and its complement.
gate inv   meco_keep           meco_clear -to extrapolator.vector_latency_max\[6\]\$_DFFE_PP0P_
gate and2  meco_clear_counted  meco_clear meco_first_show -to extrapolator.vector_latency_max\[6\]\$_DFFE_PP0P_
for { set bit 6 } { $bit < 8 } { incr bit } {
  set register "extrapolator.vector_latency_max\[$bit\]\$_DFFE_PP0P_"
  gate nand2 meco_kept_n_$bit  [pin_net $register/D] meco_keep -to $register
  gate nand2 meco_loaded_n_$bit "extrapolator.age\[0\]\[$bit\]\$_DFFE_PP0P_/Q" meco_clear_counted
  gate nand2 meco_next_$bit    meco_kept_n_$bit meco_loaded_n_$bit -to $register
  rewire $register/D meco_next_$bit
}

# MARKER 0xB2
# Bit 0 goes to its tie-low cell and bit 1 to its tie-high cell.
retie registers.marker.g_bit\[0\].u_high registers.marker.g_bit\[0\].u_low
retie registers.marker.g_bit\[1\].u_low registers.marker.g_bit\[1\].u_high
