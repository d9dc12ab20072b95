#!/bin/sh
# Bench build stand-in: the run never ends
exec sleep 30
echo "BENCH PASS"
