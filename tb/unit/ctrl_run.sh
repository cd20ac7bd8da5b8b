#!/bin/sh
# Build and run the control units' unit test in Verilator
set -e
cd "$(dirname "$0")/../.."
out="${BUILD_DIR:-build/ctrl}/unit"
mkdir -p "$out"
verilator --binary --timing -j 2 --timescale 1ps/1ps --top-module ctrl_tb \
  -Mdir "$out" -f tb/unit/ctrl_files.f
"$out/Vctrl_tb"
