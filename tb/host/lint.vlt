`verilator_config
lint_off -rule PINCONNECTEMPTY -file "*/host_bridge.v"
lint_off -rule UNUSEDSIGNAL -file "*/host_usb_port.v" -match "*'parameters'*"
