`verilator_config
lint_off -rule DECLFILENAME -file "*/rtl/wrap/*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/wrap/*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dispatch/dispatcher.v" -match "*coef_ready*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/dispatch/dispatch_order.v" -match "*header*"
lint_off -rule PINCONNECTEMPTY -file "*dispatch_lanes.v"
