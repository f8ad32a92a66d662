yosys -import

set build build/top
if {[info exists ::env(BUILD_DIR)]} {
    set build $::env(BUILD_DIR)
}
file mkdir $build

# synthesis
read_verilog rtl/galliard_top.v
read_verilog {*}[lsort [glob rtl/wrap/ecp5/*.v]]
synth_ecp5 -top galliard_top -nowidelut -json $build/galliard_top.json
tee -o $build/utilisation.txt stat

# pin plan
exec python3 scripts/check_pins.py --lpf constraints/galliard.lpf --json $build/galliard_top.json \
    --doc doc/pins.rst >@ stdout 2>@ stderr

# place and route
exec nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 \
    --lpf constraints/galliard.lpf --json $build/galliard_top.json \
    --textcfg $build/galliard_top.config --report $build/nextpnr_report.json \
    --log $build/nextpnr.log >@ stdout 2>@ stderr

# bitstream
exec ecppack --input $build/galliard_top.config --bit $build/galliard_top.bit >@ stdout 2>@ stderr
