`verilator_config
// Unused primitive outputs are left open by name on purpose
lint_off -rule PINCONNECTEMPTY
// Power-up values on reset synchronizers and free-running dividers
lint_off -rule PROCASSINIT
// Resets are asserted asynchronously and also sampled in a few state machines
lint_off -rule SYNCASYNCNET
// Packages hold sizes for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/*"
