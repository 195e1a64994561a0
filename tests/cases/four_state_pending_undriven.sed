# Leave the pending flag of the tag matcher undriven
/^  assign pending = m_first_pass \&\& m_alloc;$/d
