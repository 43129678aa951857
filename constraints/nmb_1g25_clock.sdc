# CORE PERIOD OF THE 1.25 GHZ GRADE
# Read first in both modes of the grade, ahead of nmb_1g25_func.sdc or nmb_1g25_shift.sdc, which
# take from it the core clock of func, the bound on crossings and on rst_n in both modes, and the
# test ports' share of the core period. In ps.
set core_period 800
