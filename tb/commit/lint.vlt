`verilator_config
// outputs of the reused lane modules that the commit engines do not need
lint_off -rule PINCONNECTEMPTY -file "*/commit_engine.v"
lint_off -rule PINCONNECTEMPTY -file "*/commit_unit.v"
lint_off -rule UNUSEDSIGNAL -file "*/commit_engine.v" -match "*'map_buffer'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_engine.v" -match "*'map_block'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_engine.v" -match "*'level_buffer_select'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_engine.v" -match "*'level_bypass'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_engine.v" -match "*'layout_size'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_engine.v" -match "*'plan_map'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_engine.v" -match "*'hand_size'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_engine.v" -match "*'level_read_address'*"
lint_off -rule UNUSEDSIGNAL -file "*/lane_flags.v" -match "*'neighbors'*"
// sign bits of modular serial distances, and fields the first release leaves unused
lint_off -rule UNUSEDSIGNAL -file "*/commit_broadcast.v" -match "*distance*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_broadcast.v" -match "*'serial'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_unit.v" -match "*'drop_distance'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_unit.v" -match "*'table_data'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_unit.v" -match "*'engine_modes'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_unit.v" -match "*'value_zero'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_unit.v" -match "*'chroma_mask'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_unit.v" -match "*'edge_mask'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_unit.v" -match "*'cb_ac'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_unit.v" -match "*'cr_ac'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_unit.v" -match "*'packed_flags'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_unit.v" -match "*'divide_rest'*"
lint_off -rule UNUSEDSIGNAL -file "*/commit_context.v" -match "*'bank_wrapped'*"
// the testbench reads only what it checks
lint_off -file "*/commit_tb.v"

// the lane modules reset asynchronously and the commit unit samples its reset as data
lint_off -rule SYNCASYNCNET -file "*/commit_unit.v" -match "*reset_n*"
