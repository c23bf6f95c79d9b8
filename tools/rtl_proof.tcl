set_thread_count $::env(PROOF_THREADS)

foreach lib $::env(PROOF_LIBS) {
  read_liberty $lib
}

set parameters {}
foreach setting $::env(PROOF_PARAMETERS) {
  lappend parameters -parameter $setting
}
# Undefined values get fixed rules on reading, not a choice for the best
# result, which could differ between the two texts.
read_rtl -top $::env(PROOF_TOP) -undefined fixed {*}$parameters $::env(PROOF_FILES)

# every register bit of the text under its own name, equal and constant ones too
set_register_policy keep
set_keep_registers

# The design is written at the first stage in single bits and not mapped, so
# the gates are the text's own logic. eqcheck takes no word-level cells on
# the candidate side, which rules out gatesyn's reference there.
synthesize -stop_after blast -dump blast=$::env(PROOF_GATES)
