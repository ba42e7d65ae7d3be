# After the power grid: supply vias held within their metal, then the bump list for sign-off.
set post_pdn_dir [file dirname [info script]]
source [file join $post_pdn_dir .. common pdn_vias.tcl]
source [file join $post_pdn_dir bumps.tcl]
