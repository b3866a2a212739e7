.. ============================================================================
.. sc_06_signoff.rst : the partition signed off again on this machine
.. ============================================================================

=====================================================
Run sc-06: the partition rebuilt and signed off again
=====================================================

The partition was rebuilt from a clean build folder by ``make
DESIGN=stack_channel final gds views`` (8 threads), once at commit aa067f6
and again at commit 9a74c4d, whose global-route and routing scripts gained
a call that only the top defines. Both builds gave the same final slack
(+20.75 ps setup, +8.04 ps hold in the flow's own report). ``signoff run
signoff/stack_channel.toml -j 4 --record`` was then run whole on the second
build and ended ``SIGNOFF PASS stack_channel: 27 passed`` in 1,861 s, with
the same figures as run sc-05: setup +26.6 ps, hold +7.4 ps, 27 figures
written to ``runs/signoff.csv`` unchanged. Its console output stands in
``runs/reports/stack_channel_signoff.txt``.
