# SCAN ENABLE TREE
# Functional mode holds scan_en at 0 by case analysis, and design repair leaves a constant net
# alone, so the enable would reach all scan flops unbuffered. The case is lifted for this stage
# only, so that repair builds its buffer tree.
unset_case_analysis [get_ports scan_en]
