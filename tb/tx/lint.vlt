`verilator_config
// synchronizer inputs and the flush levels are meant to be sampled as data
lint_off -rule SYNCASYNCNET -file "*/return_path.v"
