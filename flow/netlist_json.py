# Yosys JSON netlist helpers of the flow scripts

from collections import Counter


def top_module(design):
    tops = [module for module in design["modules"].values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {len(tops)}")
    return tops[0]


def count_loads(module):
    """Loads of every net bit: cell inputs and the module's output ports."""
    loads = Counter()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                loads.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            loads.update(bit for bit in port["bits"] if isinstance(bit, int))
    return loads
