"""Cell classes of a layout, by instance name and cell"""

import re

CLASSES = [
    ("fill and taps", lambda name, cell: re.match(r"sg13g2_(fill|decap)", cell) or name.startswith(("FILLER", "TAP", "PHY"))),
    ("macros", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("antenna diodes", lambda name, cell: cell.startswith("sg13g2_antenna")),
    ("flip-flops and latches", lambda name, cell: re.match(r"sg13g2_(s?df|dl[lh]|sdl)", cell) and "lgcp" not in cell),
    ("clock gates", lambda name, cell: "lgcp" in cell),
    ("clock tree buffers", lambda name, cell: name.startswith(("clkbuf", "clkload", "clkinv", "delaybuf"))),
    ("tie cells", lambda name, cell: cell.startswith("sg13g2_tie")),
    ("hold delay cells", lambda name, cell: name.startswith("hold")),
    ("port buffers", lambda name, cell: name.startswith(("input", "output"))),
    ("repair buffers", lambda name, cell: name.startswith(("rebuffer", "fanout", "load_slew", "max_cap", "wire", "split", "max_length"))),
    ("logic remapped by repair", lambda name, cell: name.startswith("remap")),
    ("logic from synthesis", lambda name, cell: True),
]
