`verilator_config
lint_off -rule PINCONNECTEMPTY -file "*/lane.v"
lint_off -rule UNUSEDSIGNAL -file "*/lane.v" -match "*'total'*"
lint_off -rule UNUSEDSIGNAL -file "*/lane.v" -match "*'hand_size'*"
lint_off -rule UNUSEDSIGNAL -file "*/lane_flags.v" -match "*'neighbors'*"
