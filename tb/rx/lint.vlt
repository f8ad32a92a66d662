`verilator_config
// synchronizer inputs and the flush levels are sampled as data on purpose
lint_off -rule SYNCASYNCNET
