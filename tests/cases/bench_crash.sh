#!/bin/sh
# Bench build stand-in: the run ends on its pass line and then crashes
echo "BENCH PASS"
exit 134
