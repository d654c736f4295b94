Clock tree with leaf clock gates
================================

The first clock tree on the RTL with leaf clock gates (four in the control
unit on its register banks, one on the FIFO storage of the converter capture)
went badly wrong in the control and clk_adc branches. The tree stage builds
trees only on the nets it is given, and the outputs of the leaf gates were not
among them, so each gate drove its 300 to 400 registers on one net. The tree
builder then treated the gate's clock pin as a deep sink, and the control tap
came out with paths of 1 to 77 levels:

::

    Clock net "clk_core_tap5": Path depth 1 - 77
    Latency 9314.7 - 9995.1 ps, skew 680.4 ps, largest slew at a register 13507.2 ps

With the control registers at 10 ns the padding made no sense, hold repair
added 7,786 cells and setup missed by 5.8 ns.

The stage now lists the output net of every leaf gate for a tree of its own.
A region's leaf gates also move off the region's leaf net onto a feed net of
their own, driven by a feed buffer beside the region's leaf driver, so that
the gated registers (one gate and one subtree later than the rest) can be
padded apart from the region's own registers: first the feed buffer for the
latest gate, then each gate alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Gate outputs without trees
     - Gate outputs listed, gates on a feed net
   * - control registers after padding (ns, nominal, slow)
     - 9.74 to 10.43
     - 2.41 to 2.51
   * - hold cells at the tree stage
     - 7,786
     - 459
   * - setup WNS at the tree stage (ns)
     - -5.838
     - +1.107

The clk_adc tree was hit the same way (paths of 1 to 33 levels), and the
FIFO storage gate now has its own tree too. That domain is not held to an
insertion window, and its storage registers sit about 0.9 ns after the
converter registers on the early branch, which hold repair covers.
