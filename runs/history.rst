Release history
===============

This is what each release changed and how its release run went. The README keeps only the
table of releases.

Release 1.0
-----------

Release 1.0 is commit 0f7a4d1. Its release run (``closure.rst``, "Release run"), one
``make setup && make release`` from a clean clone of that commit beside the locked limits at
eight threads, built every stage and every view and ended SIGNOFF PASS under the release bars
(``signoff run signoff/dmap.toml --release``: 30 checks passed, ``rebuilt`` among them;
``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable), with the own checks 12 of
12 (``make check-views`` among them). Its figures equal those of closure run F (commit
99d19c4), which signed off first: all 94 figures of the sign-off report agree but for the RTL
simulation's run time, and the rebuilt abstract and timing models equal the committed ones
byte for byte.

The RTL was frozen at commit fb998ef: the bench, mutants and coverage passed on it, and no
closure run called for an RTL change.

Release 1.1
-----------

Release 1.1 is commit cb03cd4. Its release run (``release_1_1.rst``, "Release run: release
1.1"), one ``make setup && make release`` from a clean clone of that commit, ended SIGNOFF
PASS under the release bars (30 checks passed, ``rebuilt`` and ``record`` among them), with
the own checks 12 of 12. It rebuilt closure run H (commit b42faf7) exactly: every stage log
from the floorplan to the final database equals run H's or, before the memory clock delay,
release 1.0's (times aside), the final DEF and netlist equal run H's byte for byte, and
``rebuilt`` found the committed views equal to the rebuilt ones. So run H's figures are
release 1.1's.

Against release 1.0, release 1.1 has 2,971 hold buffers at the end against 5,355 (1,581
after the tree against 3,215), 13,226 um2 of cell area against 13,397, setup +17.6 ps at SS
against +12.9, and hold +12.8, +16.9 and +10.3 ps at SS, TT and FF. The change is in the
flow: a memory clock delay stage (``flow/memory_delay.tcl``, DR-9's rule now 40 ps of input
hold slack at FF, with a 20 ps allowance for routing) and an ECO that estimates the nets of
new cells, judges port hold against the reference register that sign-off takes at each
corner (``flow/port_references.tcl``) and sizes setup up to 16 ps. The netlist, the outline
and the placement are release 1.0's: the exact shared-term distances synthesised larger than
the frozen RTL, and three tries of lane placement regions gave no better timing than
placement without them.

After release 1.1, the setting ``SCAN_LEAF_ORDER`` was added (default ``first``, release
1.1's scan order). Closure run I (``release_1_1.rst``, "Closure run I") set it to ``tree``,
which orders each chain's clock leaves along the clock tree, and gave SIGNOFF PASS with 1,117
hold buffers after the tree (2,184 at the end), meeting the aim of 1,500, at 2.1% more wire.
Its views and figures are not committed and it has no release run.

Release 1.2
-----------

Release 1.2 adds CTRL.LLR_SIGN as a functional ECO on release 1.1's routed block
(``release_1_2.rst``). The base RTL, bench, cases and flow stay as release 1.1's, so the flow
rebuilds release 1.1's database, and the ECO's stages run on it. Its first run placed and repaired the change but
did not finish its detailed route; release 1.2 has no commit or release run yet.
