#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/unit/chirripo_pae_ctrl}
mkdir -p "$build"
python3 "$here/gen_expect.py" "$build/expect.hex"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
grep -v pae_meas_engine "$root/rtl/files.f" | sed "s|^|$root/|" > "$build/files.f"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL +define+EXPECT_DIR=\"$build\" \
  --top-module tb_chirripo_pae_ctrl --Mdir "$build/obj" \
  "$root/tb/models/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$here/stub_meas_engine.sv" \
  -f "$build/files.f" \
  "$here/tb_chirripo_pae_ctrl.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
timeout 600 "$build/obj/Vtb_chirripo_pae_ctrl" "$@" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
