# Top constraints for timing views, 1.3 GHz grade

# Leave the ports undriven, because the model would otherwise count the clock port's driver into every arc
set ::sdc_for_views 1
source [file join [file dirname [info script]] rlu_top_1300.sdc]
unset ::sdc_for_views
