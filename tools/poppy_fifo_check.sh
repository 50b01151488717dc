#!/bin/bash
# usage: tools/poppy_fifo_check.sh, run from the repository root
# the queue's assertions from an unknown start with reset at the first edge: quiet on good use,
# and failing the run on a pop of the empty queue after reset
set -uo pipefail

work=${BUILD:-build}/fifo_check
mkdir -p $work

run() {
  poppy sim --timescale 1ns/1ps -top small_fifo_tb rtl/gmd_small_fifo.sv tb/small_fifo_tb.sv "$@"
}

run > $work/good.log 2>&1
good=$?
run +bad > $work/bad.log 2>&1
bad=$?

if [ $good -eq 0 ] && grep -q "FIFO CHECK PASS" $work/good.log && ! grep -q "assert" $work/good.log; then
  echo "good use: no assertion"
else
  echo "good use: FAIL, see $work/good.log"
  exit 1
fi
if [ $bad -ne 0 ] && grep -q "gmd_small_fifo.sv.*assertion failed" $work/bad.log; then
  echo "pop of the empty queue: $(grep -m1 'assertion failed' $work/bad.log)"
else
  echo "pop of the empty queue: no assertion fired, see $work/bad.log"
  exit 1
fi
