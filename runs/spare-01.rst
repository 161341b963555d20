spare-01: first spare groups
============================

spare-01 is the flow from synthesis to GDS on the RTL of commit 471bff5 (an enable flop at
each root gate) with the first spare-cell placement: 128 groups of 16 cells (one NAND3 and
one NOR3 each) on a lattice of 12.5 um pitch.

- 2,048 spare cells, 3.3% of the placed instances. Placement, structure and equivalence
  passed in sign-off (``--only``): the spares, with open outputs and tied inputs, needed no
  ``[[allow]]`` entry.
- The ten root gates now have ten enable flops (four before, one of them driving five
  gates). The ECO stage's ``repair_design`` found no slew or capacitance miss (release
  1.1's found two slew misses and one capacitance miss at the lane gates' ENA pins).
- Setup after the ECO stage +18.8 ps against +30.3 ps for power-02; sign-off's slack check
  read +24.4 ps (func SS) and hold +18.5 ps. The worst path ran from the twiddle operand
  registers, late behind their gate, into lane 0's multiplier.

The mix was then given a second NAND3 and NOR3, since a zero test over a word takes two of
each (spare-02).
