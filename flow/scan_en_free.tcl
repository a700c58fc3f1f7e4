# scan_en free for repair, its own paths cut
# The shift paths from one scan flop to the next then get hold repair in the same pass as the
# functional ones. The paths from scan_en itself are cut in the flow only, because sign-off holds it
# constant in both modes and repair would otherwise chase its 941 ps setup through the SE tree.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
