yosys -import

set build build/netlist
if {[info exists ::env(BUILD_DIR)]} {
    set build $::env(BUILD_DIR)
}
file mkdir $build

# wrappers kept as black boxes, simulated from rtl/wrap/
set behavioural $::env(BEHAVIOURAL)
foreach module $behavioural {
    if {![file exists rtl/wrap/ecp5/$module.v] || ![file exists rtl/wrap/$module.v]} {
        error "no ECP5 and behavioural wrapper pair for $module"
    }
}

# sources as scripts/synth_top.tcl reads them
read_verilog rtl/galliard_top.v
foreach file [lsort [glob rtl/wrap/ecp5/*.v]] {
    if {[lsearch -exact $behavioural [file rootname [file tail $file]]] >= 0} {
        read_verilog -lib $file
    } else {
        read_verilog $file
    }
}
read_verilog rtl/wrap/async_fifo.v rtl/wrap/synchronizer.v
foreach unit {rx dispatch lane commit tx trace host core} {
    read_verilog {*}[lsort [glob rtl/$unit/*.v]]
}

# synthesis
synth_ecp5 -top galliard_top -nowidelut -json $build/galliard_top.json
tee -o $build/utilisation.txt stat

# netlist
write_verilog -noattr $build/galliard_top_netlist.v
