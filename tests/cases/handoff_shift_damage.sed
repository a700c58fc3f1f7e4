# scan_en held at 1 at the port, which stops the clock at every gate in OpenSTA
$a\
set_case_analysis 1 [get_ports {scan_en}]
