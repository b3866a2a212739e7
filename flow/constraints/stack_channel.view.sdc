# ============================================================================
# stack_channel.view.sdc : functional constraints for the partition's timing views
# ============================================================================
# Each corner's view is written in a session of its own from this file. It is
# the functional file without the port drivers.

set ::timing_view 1
source [file join [file dirname [info script]] stack_channel.func.sdc]
