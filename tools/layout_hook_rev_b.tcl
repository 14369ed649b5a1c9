# Revision-B levels (NAME_eco1) take the layout tool's settings of their
# released level
set revision_b_level $::level
set ::level [regsub {_eco1$} $::level ""]
source tools/layout_hook.tcl
set ::level $revision_b_level
