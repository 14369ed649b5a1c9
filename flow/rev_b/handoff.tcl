# Revision-B hand-off views: the released chip's script on the revision-B
# layout, with the lane's views and constraints that the level's setup names

# The level's setup names its copy of the constraints in the timer's expected
# warnings, and the released script would then rename only the end of that
# path to the model's constraints. Once the script names the model's file,
# the warnings take the released name again, which it renames in whole.
trace add variable ::model_sdc write [list apply {{args} {
    set ::expected_warnings [string map {build/rev_b/constraints/demod_chip/ constraints/demod_chip/} $::expected_warnings]
}}]
source flow/demod_chip/handoff.tcl
