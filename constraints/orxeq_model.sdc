# orxeq Liberty views: the functional constraints with no driving cell on the inputs

set ::model_view 1
source [file join [file dirname [info script]] orxeq_func.sdc]
set ::model_view 0
