Release 1.4's B0 script and B1 patch
====================================

``b0.tcl`` and ``b1_patch.tsv`` here are the B0 ECO script and the B1 metal
patch that made release 1.4's B0 and B1 layouts, from the RTL before the four
mends of release 1.5. They run at commit 8591383, in that commit's tree
(``eco/b0.tcl`` and ``eco/b1_patch.tsv`` there). The present layouts need the
versions in ``eco/``: B0's spare clusters of the register slave follow all of
its registers and its sizing keeps a 5% transition margin, and the B1 patch is
traced on the present B0 netlist. Nothing in the build or in CI reads this
folder.
