yosys -import

set build build/top
if {[info exists ::env(BUILD_DIR)]} {
    set build $::env(BUILD_DIR)
}
file mkdir $build

# sources: the ECP5 wrappers, never the behavioral ones, and the technology-independent cells
read_verilog rtl/galliard_top.v
read_verilog {*}[lsort [glob rtl/wrap/ecp5/*.v]]
read_verilog rtl/wrap/async_fifo.v rtl/wrap/synchronizer.v
foreach unit {rx dispatch lane commit tx trace host core} {
    read_verilog {*}[lsort [glob rtl/$unit/*.v]]
}

# resources per unit, from a hierarchical pass (UNIT_STATS=1), stopping after it
if {[info exists ::env(UNIT_STATS)]} {
    synth_ecp5 -top galliard_top -nowidelut -noflatten
    tee -o $build/units.txt stat
    return
}

# synthesis
synth_ecp5 -top galliard_top -nowidelut -json $build/galliard_top.json
tee -o $build/utilisation.txt stat

# pin plan
exec python3 scripts/check_pins.py --lpf constraints/galliard.lpf --json $build/galliard_top.json \
    --doc doc/pins.rst >@ stdout 2>@ stderr
