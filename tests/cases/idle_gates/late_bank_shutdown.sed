# Deliberate fault: the bank clock gates close with the registers, at the third edge after rst_core_n falls, rather than at the second.
# expect: bank macro clock [0-9]* pulsed while core reset holds the banks shut
s/^\( *\)assign bank_clock_enable = bank_enable \& {16{rst_core_early_n}};$/\1assign bank_clock_enable = bank_enable \& {16{rst_core_sync_n}};/
