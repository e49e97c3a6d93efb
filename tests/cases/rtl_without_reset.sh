#!/bin/bash
# Copy of the RTL in which axi_bvalid loses its reset
set -euo pipefail
copy=${1:-build/scan/rtl_without_reset}
rm -rf "$copy"
mkdir -p "$copy"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' |
    while read -r path; do
        mkdir -p "$copy/$(dirname "$path")"
        cp "$path" "$copy/$path"
    done

control=$copy/rtl/dcr_control.sv
sed -i "/^ *axi_bvalid <= 1'b0;$/d" "$control"
if cmp -s rtl/dcr_control.sv "$control"; then
    echo "the reset of axi_bvalid was not found"
    exit 1
fi
echo "$copy"
