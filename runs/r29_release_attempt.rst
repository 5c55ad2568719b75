.. ============================================================================
.. r29_release_attempt.rst  Stopped release run of commit 599e0c1
.. ============================================================================

=================================================
r29: release run of commit 599e0c1, stopped
=================================================

1. Cause
========

``make signoff SIGNOFF_FLAGS=--release`` was started from a clean clone of
commit 599e0c1, the commit that recorded the layouts of r28. While it ran,
``make own-checks`` on the working layouts, which are the same to the byte,
ended with exit status 2. One fault run of the ECO check missed its
expected message::

  eco-check: wrote clock_sink_moved.def: u_port_b2.ram_rd_addr\[0\]$_DFFE_PP_/CLK
             moved from _000625_ to clknet_leaf_0__000577_
  eco-check: FAIL (clock tree)
  expect_fail: ... failed without /^    clock sink \S+/CLK moved from net clknet_\S+ ...

The fault generator moves the first clock sink, by net name, of a net that
drives two or more registers. With the register clock gates, a gate's own
output net drives its registers directly, keeps the name that synthesis gave
it, and sorts first. The check failed the bad layout on its clock-tree item,
as it must, but the message named that net, which the expected pattern did
not allow. The release run would have ended with its own checks failing, so
it was stopped after 22 minutes, during the whole sign-off run of the
base.

2. Fix
======

The expected message of that fault run now allows any net on either side
(commit 18e8a8a). The fault run then failed on its own check with the
expected message. No design or layout file changed, so the records of r28
stand for commit 18e8a8a.

The same own-checks run also failed the arc fault of the views check, with
``no arrival of reference pin ... in .../flat_setup.tsv``. That fault run
reuses the flat timing of its folder when the file exists, and the working
tree held one from the first build of release 1.1, whose reference pins
differ. With the folder emptied the fault run failed on its bad
input with the expected message, as it must. A clean build
has no such file.
