# ECO sources: the frozen tree copied and patched, synthesis and equivalence of each ECO revision
