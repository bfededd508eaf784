# BANNED CELL REPLACEMENTS
# Each banned cell maps to a list of allowed cells, placed in the same Vt.
# An entry names the cell, or its sizes with the load in fF at which the next
# size takes over, then its pins. A pin connects to a pin of the banned cell
# (upper case) or to a net inside the replacement (lower case). A size takes
# over where it becomes the faster one at 30 ps input slew in the slow LVT
# tables, or 20% faster where it is faster at every load (NAND2, INV).
set cell_map {
  MAJx2 {
    {OA222x2 {A1 A A2 B B1 B B2 C C1 C C2 A Y Y}}
  }
  MAJx3 {
    {OA222x2 {A1 A A2 B B1 B B2 C C1 C C2 A Y Y}}
  }
  MAJIxp5 {
    {OA222x2 {A1 A A2 B B1 B B2 C C1 C C2 A Y majority}}
    {{INVx1 1 INVx2 3 INVx3} {A majority Y Y}}
  }
  FAx1 {
    {{XOR2x1 8.5 XOR2x2} {A A B B Y half}}
    {{XNOR2x1 10.5 XNOR2x2} {A half B CI Y SN}}
    {AOI22x1 {A1 A A2 B B1 CI B2 half Y CON}}
  }
  HAxp5 {
    {{NAND2x1 1.5 NAND2x2} {A A B B Y CON}}
    {{XNOR2x1 10.5 XNOR2x2} {A A B B Y SN}}
  }
  XOR2xp5 {
    {{XOR2x1 8.5 XOR2x2} {A A B B Y Y}}
  }
  XNOR2xp5 {
    {{XNOR2x1 10.5 XNOR2x2} {A A B B Y Y}}
  }
}
