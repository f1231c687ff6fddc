# Clock skew of the routed global network

# nextpnr-ecp5 runs this file on a routed netlist (--run). Its timing analysis and its SDF give every pin of
# a global clock a delay of zero, although the device data holds a delay for every pip of the global
# network. This walks each routed clock net from every clock pin back to its buffer, sums the pip delays
# at the fast and the slow corner, and writes the spread of each net (latest slow arrival minus earliest
# fast arrival) for scripts/hold_check.py. The wires themselves carry no delay in nextpnr's model of
# this device, so the figures hold only the pips.
import os

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "SCLK", "ECLK", "CLKI"}
output = os.environ.get("CLOCK_SKEW_OUT")
if not output:
    raise RuntimeError("clock_skew: CLOCK_SKEW_OUT names no output file")


def insertion(parent, wire, slow):
    total = 0.0
    for _ in range(1000):
        pip = parent[wire]
        if pip is None:
            return total
        delay = ctx.getPipDelay(pip)
        total += ctx.getDelayNS(delay.maxDelay() if slow else delay.minDelay())
        wire = ctx.getPipSrcWire(pip)
        if wire not in parent:
            raise RuntimeError(f"clock_skew: route of a clock leaves its net at {wire}")
    raise RuntimeError("clock_skew: route of a clock does not end at its buffer")


# Find the nets of the global buffers that reach clock pins
lines = ["# clock net = skew in ns, from the pip delays of the routed global network"]
names = []
for name, net in ctx.nets:
    names.append(name)
for name in names:
    net = ctx.nets[name]
    driver = net.driver.cell
    if driver is None or driver.type != "DCCA":
        continue
    pins = []
    for user in net.users:
        if str(user.port) in CLOCK_PORTS:
            pins.append(user)
    if not pins:
        continue
    if len(net.wires) == 0:
        raise RuntimeError(f"clock_skew: clock net {name} is not routed")
    parent = {}
    for wire, binding in net.wires:
        parent[wire] = binding.pip if str(binding.pip) not in ("", "None") else None

    # Sum each clock pin's pips back to the buffer
    fastest, latest = None, None
    for user in pins:
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        if wire not in parent:
            raise RuntimeError(f"clock_skew: clock pin {user.cell.name}.{user.port} is not on the route of {name}")
        fast, slow = insertion(parent, wire, False), insertion(parent, wire, True)
        fastest = fast if fastest is None else min(fastest, fast)
        latest = slow if latest is None else max(latest, slow)
    lines.append(f"{name}={latest - fastest:.3f}")
    print(f"clock_skew: {name}: {len(pins)} clock pins, {fastest:.3f} to {latest:.3f} ns after the buffer, "
          f"skew {latest - fastest:.3f} ns")

if len(lines) == 1:
    raise RuntimeError("clock_skew: no routed global clock net")
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"clock_skew: wrote {len(lines) - 1} clock nets to {output}")
