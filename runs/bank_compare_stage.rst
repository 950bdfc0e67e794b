..
   ==========================================================================
   bank_compare_stage.rst : compare-stage slack of the bank at placement
   ==========================================================================

==================================
Bank compare stage at placement
==================================

The compare stage of the bank runs from the read data of the four way
macros through the 24 digest compares and the allocation into the response
registers and the pending buffer. The specification keeps 100 ps of setup
slack there at SS for the eviction change. Each run below is the placement
target of the flow (``make place-l4lb_bank``) at SS with 5% derate and 30 ps
setup uncertainty, and the stage is reported alone in the placed timing
report.

1. Runs
=======

The figures of the three runs are listed below.

=========================== ================= ========= ==============
RTL state                   Compare stage     WNS       Cells placed
=========================== ================= ========= ==============
lowest-hit priority select  +71.9 ps          +71.8 ps  7,664
hit vector select           +30.3 ps          +12.7 ps  7,588
OR of table and pending     +186.0 ps         +41.5 ps  7,684
=========================== ================= ========= ==============

2. Cause and fix
================

In the first run the worst path went from ``rd_out`` through the digest
compare into a lowest-hit priority chain and then a serial AO221 chain that
selected the hit way's version for ``rsp_version``. Because a digest is
inserted only after it missed the set and every pending entry, at most one
way and one pending entry hold it. The priority chains were therefore
removed and the hit vector selects the version directly.

The second run moved the limit. ``rsp_version`` still waited for the table
hit, because the table version had priority over the pending version, and
the report shows the path through the table-hit OR tree into the version
mux (slack +30.3 ps). The versions are now ORed: both selections are zero
without a hit, and a pending entry that stays visible after its write-back
holds the same version as its way. The next free pending row also clears its
version-valid bit on every lookup, so only the row's valid bit waits for the
compare result.

In the third run the compare stage has +186.0 ps. These lines are from the
placed report of that run::

    worst slack, slow                  41.5 ps
    total negative slack, slow          0.0 ps
    compare stage slack, slow         186.0 ps
    compare stage                512 start pins, 363 end pins

3. Not checked
==============

The figures rest on the macros' typical-only timing view with a 10% derate,
so they are estimates. The stage was not re-timed after routing in this
record.
