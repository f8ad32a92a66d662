# Synchronizer input check

The stop request reached the return link's stop synchronizer as `core_stop || !run`, an OR of two
core registers formed in front of the first tx flop. When run is cleared in the clock in which
slots_in_use falls from 3 to 2, the OR stays 1 in value but can dip for the skew between its two
inputs, and a tx edge inside the dip passes a 0 through both flops. No testbench shows this,
because the simulation has no skew. `scripts/check_synchronizer_inputs.py` now looks for this
structure at every synchronizer cell, on the design elaborated by Yosys (`proc`, `flatten` with the
synchronizer cells kept whole, `opt_clean`), and it runs in `make check-constraints`. The rule is
given under "Pin and bank plan", section "Synchronizer inputs".

## Result on the RTL of commit 7cb4e2d

```
check_synchronizer_inputs: registers.status_crossing data_in[1] is the inverse of the flop return_link_path.packer.link_accepted[2]
check_synchronizer_inputs: registers.status_crossing data_in[8] is the inverse of the flop left_partner_loss
check_synchronizer_inputs: registers.status_crossing data_in[9] is the inverse of the flop right_partner_loss
check_synchronizer_inputs: logic before the first flop of return_link_path.link.stop_crossing (tx_clock) data_in bits 0 from $logic_or at rtl/galliard_top.v:678, behind it core_stop (core_clock), run (core_clock)
check_synchronizer_inputs: failed, 58 synchronizers, 1 fed by logic, 0 exceptions
```

| Synchronizer | Input | Verdict |
|---|---|---|
| `return_link_path.link.stop_crossing` | `core_stop \|\| !run`, two core registers into a tx synchronizer | hazard, the stop request must be formed in one core register |
| `registers.status_crossing`, bits 1, 8 and 9 | `restart_confirmed`, `left_clock_present` and `right_clock_present`, each the inverse of one core flop, into a core synchronizer | allowed, an inverter of one flop cannot glitch and these bits do not cross a domain |

The other 56 synchronizers, and the other bits of `status_crossing`, are fed by flops. The count of
58 equals the number of instances of the cell in the RTL, taken per module and multiplied by the
instances of that module.

A copy of `rtl/galliard_top.v` in which a core register takes `core_stop || !run` and feeds the
synchronizer passes (58 synchronizers, 0 fed by logic). The whole check takes 11 s, most of it in
Yosys. `tests/flow/test_check_synchronizer_inputs.py` runs it on the small designs of
`tests/cases/synchronizer_inputs.v`, where an OR of two source registers, an input port, a memory
read and logic inside the cell fail, and flops, an inverted flop, a constant and logic in the
destination clock pass.

## Not covered

The check covers the `synchronizer` cell only. The inputs of `reset_synchronizer` are ORs of reset
sources from several domains, which are asserted asynchronously, and the held data of the toggle
handshakes and the dual-clock block RAMs are sampled without a synchronizer. None of these is
checked here. A synchronizer input behind a clock gate or a divided clock is compared by clock net,
so logic in the destination domain on such a clock is reported as a crossing.

## Result on the RTL of commit 8397224

The stop request is one core register there, and `make check-constraints` passes: 58
synchronizers, 0 fed by logic, 0 exceptions.
