#!/bin/sh
set -e
cd "$(dirname "$0")/../../.."
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=build/unit/pae_quad
mkdir -p $build

for width in 10 12 14; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    +define+FUNCTIONAL --top-module tb_pae_quad -GCOEF_WIDTH=$width \
    --Mdir $build/w$width -o sim \
    tests/unit/pae_quad/tb_pae_quad.sv rtl/pae_quad.sv rtl/pae_channel.sv \
    rtl/pae_rotator.sv rtl/pae_capture.sv rtl/pae_sram_512x32.sv \
    rtl/pae_clock_gate.sv tb/models/sg13g2_slgcp_1.v \
    $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $build/w$width.log 2>&1
  $build/w$width/sim
done
