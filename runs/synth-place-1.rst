synth-1, place-1 and route-1: the first full-size netlist
=========================================================

The first synthesis of the whole RTL (four lanes, commit 58b7c9c) gave 92,917 cells and a worst slack of -158.7 ps with
ideal wires, at 904.2 ps. Placement with timing repair recovered little, and the clock tree and global route of that
database stayed near -140 ps. Global routing had no overflow.

From the placed report::

    worst slack max -121.3
    tns max -12466.4
    worst slack min -9.1

The worst endpoints were the lane products, the squarers of the peak unit and a configuration multiply::

    u_peak/base_increment[22]             -158.74
    g_lane[2].u_lane/i_cosine_high[22]    -134.62
    u_peak/square_i_lower[128]            -100.12
    u_replica/q_cosine_low[22]             -102.90

Diagnosis. Each 16 by 8 product already had its own register stage, yet took about 1,000 ps. The same product synthesised
alone in a module of its own had about +175 ps of slack. The flow synthesises hierarchically and maps each kept module on its
own, and in a module of eight products the shared operands and the mapping of the whole module made each product slower.

Fix. The products and squarer halves moved into small modules (``cpe_multiply``, ``cpe_square``) with their own operand
registers, and configuration-only multiples of the step were registered (run synth-2 and place-2). The cost is one cycle of the
update loop (19 to 20, limit 24) and about 16% more cells.

The route-1 database (clock tree and global route of place-1) was used only to develop the back-end stages.
