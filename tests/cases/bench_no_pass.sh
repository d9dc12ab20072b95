#!/bin/sh
# Bench build stand-in: the run ends without its pass line
echo "FIGURE dispatch_rate_permille 950"
exit 0
