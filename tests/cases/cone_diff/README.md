# Cases of the ECO's patch finder

Written for `make cone-diff-fault` (eco/cone_diff.py), in the form of the flow's synthesized
netlists:

- `old.v`: two registers, each behind one AND gate, and an inverter on each output;
- `new.v`: register `a_reg`'s gate mapped as NAND and inverter (the same function), register
  `b_reg`'s gate turned into an OR, and a new register `c_reg`; the finder must report `b_reg/D`
  alone as changed and `c_reg` as added;
- `bad.v`: `new.v` with an expression in one connection, which the finder must refuse.
