`verilator_config

// behavioral wrappers
// The simulation models of the PLL and the input delay time their edges at run time. Synthesis
// reads rtl/wrap/ecp5 instead.
lint_off -rule ZERODLY -file "*rtl/wrap/clock_pll.v"
lint_off -rule ZERODLY -file "*rtl/wrap/lvds_receive_gearbox.v"

// reset and flush levels sampled as data
// These levels are released synchronously, so they can also be read as data, by a synchronizer into
// another domain or to gate a write in their own domain.
lint_off -rule SYNCASYNCNET -file "*rtl/rx/link_receiver.v" -match "*'galliard_top.*.fifo_flush'*"
lint_off -rule SYNCASYNCNET -file "*rtl/rx/link_receiver.v" -match "*'galliard_top.*.core_reset_rx'*"
lint_off -rule SYNCASYNCNET -file "*rtl/tx/return_path.v" -match "*'galliard_top.return_link_path.fifo_write_flush'*"
lint_off -rule SYNCASYNCNET -file "*rtl/galliard_top.v" -match "*'galliard_top.tx_reset'*"
lint_off -rule SYNCASYNCNET -file "*rtl/galliard_top.v" -match "*'galliard_top.tx_reset_n'*"

// outputs not needed at this instance
lint_off -rule PINCONNECTEMPTY -file "*rtl/lane/lane.v" -match "*'level'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/commit/commit_engine.v" -match "*'level'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/host/host_bridge.v" -match "*'read_level'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/commit/commit_unit.v" -match "*'busy'*"

// the USB port checks room against write_level, four entries ahead
lint_off -rule PINCONNECTEMPTY -file "*rtl/host/host_bridge.v" -match "*'write_ready'*"

// the lane's block sum FIFOs are written only against credits
lint_off -rule PINCONNECTEMPTY -file "*rtl/lane/lane.v" -match "*'full'*"

// read only by the assertions
// Without ASSERTIONS these are left unread. The simulation builds define it.
lint_off -rule UNUSEDPARAM -file "*rtl/core/trace_merge.v" -match "*'QUEUE_DEPTH'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/dispatch/dispatcher.v" -match "*'coef_ready'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'engine_address'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'engine_first'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'engine_qp'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'first'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'qp'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'have_previous'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'luma_issue'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'chroma_issue'*"

// assertions sample the reset level as data
lint_off -rule SYNCASYNCNET -file "*rtl/tx/return_path.v" -match "*__Vcellinp__return_link_path__core_reset_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/core/trace_merge.v" -match "*__Vcellinp__merge__reset_n*"

// fraction below 1/16 bit, dropped because costs are rounded down
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.v" -match "*'total'*"

// the significance map takes the block size minus 2, which fits 6 bits up to 64 coefficients
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.v" -match "*'hand_size'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_engine.v" -match "*'hand_size'*"

// header fields judged by the receiver (sequence number) or reserved
lint_off -rule UNUSEDSIGNAL -file "*rtl/dispatch/dispatch_order.v" -match "*'header'*"

// at most 5 records are unacknowledged, so the upper bits of the difference stay 0
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/return_status.v" -match "*'records_difference'*"

// neighbor term fields that the flag logic does not use
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane_flags.v" -match "*'neighbors'*"

// lane modules reused by the commit engines, with outputs the commit does not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_engine.v" -match "*'map_buffer'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_engine.v" -match "*'map_block'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_engine.v" -match "*'level_buffer_select'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_engine.v" -match "*'level_bypass'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_engine.v" -match "*'layout_size'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_engine.v" -match "*'plan_map'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_engine.v" -match "*'level_read_address'*"

// sign bits of modular serial distances, and fields the first release leaves unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_broadcast.v" -match "*distance*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_broadcast.v" -match "*'serial'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'drop_distance'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'table_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'engine_modes'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'value_zero'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'chroma_mask'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'edge_mask'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'cb_ac'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'cr_ac'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'packed_flags'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_unit.v" -match "*'divide_rest'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/commit/commit_context.v" -match "*'bank_wrapped'*"

// the training counts its 128 delay steps itself, so the delay end flags are not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/galliard_top.v" -match "*'left_delay_limit'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/galliard_top.v" -match "*'right_delay_limit'*"

// every counter lives in the register block, which applies its own clear
lint_off -rule UNUSEDSIGNAL -file "*rtl/galliard_top.v" -match "*'counter_clear'*"

// macroblocks are counted when their result record is complete, not when the dispatcher completes them
lint_off -rule UNUSEDSIGNAL -file "*rtl/galliard_top.v" -match "*'macroblock_completed'*"

// the register block reads the valid flag from the table status word
lint_off -rule UNUSEDSIGNAL -file "*rtl/galliard_top.v" -match "*'table_valid'*"

// trace offset bits above 25: the ring is a power of two of at most 64 MB, so they drop out of the modulo
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/host_usb_port.v" -match "*'parameters'*"

// The lane and commit resets assert asynchronously and release on the clock through their branch
// flop, so the assertions and the commit engine's start logic can also sample them as data.
lint_off -rule SYNCASYNCNET -file "*rtl/commit/commit_unit.v" -match "*__Vcellinp__commit__reset_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/lane/lane.v" -match "*.unit.reset_n*"
