# Release 1.2, STATE bit 1 (refused), wired from spare cells of release 1.1's
# top layout. Each entry is a pin and the net that it joins. Nets that the
# base layout lacks are created, and a pin that leaves a tie takes no other
# net. The scripts that patch, check and record the layout read this list.
set patch_release 1.2

set patch_pins {
  spare_10_nor2/A           _17427_
  spare_10_nor2/B           _17343_
  spare_10_nor2/Y           u_regfile.refused_keep
  spare_10_a21o/A1          u_regfile.refused
  spare_10_a21o/A2          u_regfile.refused_keep
  spare_10_a21o/B1          _17331_
  spare_10_a21o/X           u_regfile.refused_next
  spare_10_mux2/A0          u_regfile.refused_next
  spare_10_mux2/S           _16847_
  spare_10_mux2/X           u_regfile.refused_d
  spare_10_buf/A            clknet_4_0__f_smp_clk
  spare_10_buf/X            u_regfile.refused_clk_early
  spare_10_buf_4/A          u_regfile.refused_clk_early
  spare_10_buf_4/X          u_regfile.refused_clk
  spare_10_sdfrbp/CLK       u_regfile.refused_clk
  spare_10_sdfrbp/D         u_regfile.refused_d
  spare_10_sdfrbp/RESET_B   spare_10_high
  spare_10_sdfrbp/SCE       net36375
  spare_10_sdfrbp/SCD       u_status.reply_payload\[3\]
  spare_10_sdfrbp/Q         u_regfile.refused
  u_status.reply_payload\[13\]$_DFFE_PP_/SCD u_regfile.refused
  spare_08_mux2/A1          _01968_
  spare_08_mux2/S           _02082_
  spare_08_mux2/X           u_regfile.state_select
  spare_08_nand2/A          u_regfile.state_select
  spare_08_nand2/B          u_regfile.refused
  spare_08_nand2/Y          u_regfile.state_refused_n
  spare_08_a21o/A1          _02085_
  spare_08_a21o/A2          u_regfile.state_refused_n
  spare_08_a21o/X           u_regfile.read_low_bit1_n
  _19354_/C                 u_regfile.read_low_bit1_n
}

# what each used spare does
set patch_roles {
  spare_10_sdfrbp  "the refused register, spliced into the scan chain between u_status.reply_payload[3] and [13]"
  spare_10_buf     "the register's clock, from the net that feeds the leaf buffer of the regfile's clock gates"
  spare_10_buf_4   "the register's clock leaf, behind spare_10_buf, which brings its arrival near that of the flops"
  spare_10_nor2    "no trigger or apply command taken at this edge"
  spare_10_a21o    "set by a refused command, kept unless a command is taken"
  spare_10_mux2    "synchronous reset, from the active-high reset net _16847_"
  spare_08_mux2    "read address bits 3:0 are 0101"
  spare_08_nand2   "not (the register and that address)"
  spare_08_a21o    "read data bit 1 of addresses 0x00 to 0x07, inverted, takes in the register at address 0x05"
}
