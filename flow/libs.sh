#!/usr/bin/env bash
# run-time copies of the kit's Liberty files, unpacked for Yosys and ABC
set -euo pipefail
platform=$1
out=$2
rm -rf "$out"
mkdir -p "$out"
for lib in "$platform"/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_[SFT][SFT]_*.lib* "$platform"/lib/NLDM/fakeram_256x64.lib \
  "$platform"/lib/NLDM/fakeram7_64x256.lib; do
  case $lib in *_250407*) continue ;; esac
  zcat -f "$lib" > "$out/$(basename "$lib" .gz)"
done
