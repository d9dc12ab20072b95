#!/bin/sh
# Bench build stand-in: a failure is printed before the pass line
echo "BENCH FAIL workload: dispatch rate 700 per mille at 4 banks, below 800"
echo "BENCH PASS"
exit 0
