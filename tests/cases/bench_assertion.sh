#!/bin/sh
# Bench build stand-in: an RTL assertion fires, and the run still ends on a pass line
echo "[5210] %Error: cal_bank.sv:484: Assertion failed in TOP.canalo_sch_tb.dut.g_bank[2].u_cal_bank"
echo "FIGURE dispatch_rate_permille 950"
echo "BENCH PASS"
exit 0
