`verilator_config
lint_off -rule PINCONNECTEMPTY -file "*/lane.v"
lint_off -rule UNUSEDSIGNAL -file "*/lane.v" -match "*'total'*"
lint_off -rule UNUSEDSIGNAL -file "*/lane.v" -match "*'hand_size'*"
lint_off -rule UNUSEDSIGNAL -file "*/lane_flags.v" -match "*'neighbors'*"

// the lane resets assert asynchronously and release on the clock, so the assertions sample them as data
lint_off -rule SYNCASYNCNET -file "*/lane.v" -match "*'reset_n'*"
