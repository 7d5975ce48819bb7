# =============================================================================
# shift_exception_wide.tcl  Wrong shift constraints for the exception check
# =============================================================================

# Sourced after the shift SDC. The collection takes in the chip enable of the
# queue macro and drops its last write data pin, and scan_en is held low, so
# that no macro enable is a constant in shift.
set kept {}
foreach pin $macro_data_pins {
  if {![string match {*u_macro/wd_in\[255\]} [get_full_name $pin]]} { lappend kept $pin }
}
set macro_data_pins [concat $kept [get_pins *u_macro/ce_in]]
set_case_analysis 0 [get_ports scan_en]
