# Cells that revision 2 of the two-tap part removes from the ECO revision, with the reason
_063016_ inverter ahead of the core-reset synchronizer's first stage, which revision 2 stores uninverted
