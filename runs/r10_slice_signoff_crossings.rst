r10: second routing of both levels and a whole sign-off run of the slice
=========================================================================

With commits a206af8 and 68606d8 both levels reached GDS. The top's layout reports gave
+69.5 ps of setup at the slow corner and +9.4 ps of hold at the fast one, 45,811 cells, and a
clock insertion of 475.7 ps (``clk``) and 480.4 ps (``csr_clk``) at the slow corner.

The slice was signed off whole on that layout (``signoff run signoff/dcoh_slice.toml``, 36
minutes on six threads). 25 checks passed, among them slack (setup +58.8 ps, hold +11.5 ps in
every mode and corner), clocks, electrical, drc, lvs, equiv, rtl, gatesim (every run on both
netlists), power (19.1 mW, of which 14.7 mW in the three SRAMs) and ir (0.55% of 0.7 V on
VDD, 0.53% on VSS, against 0.6%). Coverage reached 97.5% of lines and 96.5% of branches.

Two checks failed:

- ``crossings``: no entry was listed, and the search found 44 crossings in the functional
  mode and 1,696 in the wrapper mode. Apart from the expected synchronizers, the raw
  ``wrstn`` reached every register of the wrapper port, and at the top (a ``--only
  crossings`` run on its layout) the raw ``rst_n`` reached 1,323 registers of the core::

      rst_n  rebuffer6889/Y  rebuffer6656/Y  _31135_/Y (OA222x2)  ...  u_recall_buffer.wb_sent[0]/D

  Synthesis had merged the test-mode bypass of each reset synchronizer into one gate with a
  consensus term, so that ``test_mode`` held at 0 no longer cut the reset input's arcs. The
  bypass is now a kept gate that ``test_mode`` at 0 holds low, and the MBIST request, which
  was a decode of two ``wrck`` registers in front of the core clock's synchronizer, is a
  register of its own (commit 22603ad). Each level's configuration lists its crossings with
  their reasons (commit 543ddcf).
- ``mutants``: 14 of 30 caught (46.7%, bar 85%) and 15 of 20 in control logic (75%, bar 70%).
  The survivors lie in the flip sequencer's snoop rows and per-entry counts, the request
  queue's list heads, the lookup's bank issue, the BIST controller and the wrapper port.

The mutants ran on the RTL of commit 22603ad, the rest on the layout of the RTL before it.
``record`` stayed open, since the run failed.
