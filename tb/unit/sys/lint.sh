#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lint.sh  -  Verilator lint of every system-block module on its own
# ----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/../../.."

common=(rtl/pkg/tsn_pkg.sv rtl/common/tsn_sync.sv rtl/common/tsn_reset_sync.sv)
time=(rtl/sys/tsn_time_tx.sv rtl/sys/tsn_time_core.sv rtl/sys/tsn_time_cvt.sv rtl/sys/tsn_timebase.sv)

verilator --lint-only -Wall flow/lint.vlt "${common[@]}" rtl/ecp5/tsn_pll.sv --top-module tsn_pll
verilator --lint-only -Wall flow/lint.vlt "${common[@]}" rtl/sys/tsn_reset_ctrl.sv --top-module tsn_reset_ctrl
verilator --lint-only -Wall flow/lint.vlt "${common[@]}" rtl/sys/tsn_spi_slave.sv --top-module tsn_spi_slave
verilator --lint-only -Wall flow/lint.vlt "${common[@]}" rtl/sys/tsn_sys_regs.sv --top-module tsn_sys_regs
verilator --lint-only -Wall flow/lint.vlt "${common[@]}" rtl/sys/tsn_mdio_master.sv rtl/sys/tsn_mdio.sv --top-module tsn_mdio
verilator --lint-only -Wall flow/lint.vlt "${common[@]}" "${time[@]}" --top-module tsn_timebase
echo "PASS sys lint"
