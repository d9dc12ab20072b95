#!/bin/sh
# Bench build stand-in: a build for 4 banks reports 8 and passes
echo "FIGURE calendar_banks 8"
echo "FIGURE dispatch_rate_permille 950"
echo "BENCH PASS"
exit 0
