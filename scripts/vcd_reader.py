# ----------------------------------------------------------------------------
# vcd_reader.py
# Value changes of chosen one-bit signals from a VCD file
# ----------------------------------------------------------------------------

UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class Signal:
    def __init__(self, scope, name):
        self.scope = scope
        self.name = name
        self.changes = []


def read_vcd(path, wanted):
    """Returns the signals for which wanted(scope, name) holds, each with its
    list of (time in ps, value) changes, and the dump's last time in ps."""
    signals = {}
    scope = []
    scale = None
    time_ps = 0.0
    with open(path) as vcd:
        tokens = []
        for line in vcd:
            if line.startswith("$enddefinitions"):
                break
            tokens.extend(line.split())
            while "$end" in tokens:
                end = tokens.index("$end")
                statement, tokens = tokens[:end], tokens[end + 1:]
                if not statement:
                    continue
                keyword = statement[0]
                if keyword == "$scope":
                    scope.append(statement[2])
                elif keyword == "$upscope":
                    scope.pop()
                elif keyword == "$timescale":
                    text = "".join(statement[1:])
                    number = text.rstrip("abcdefghijklmnopqrstuvwxyz")
                    scale = float(number) * UNITS_PS[text[len(number):]]
                elif keyword == "$var" and statement[2] == "1":
                    here = ".".join(scope)
                    if wanted(here, statement[4]):
                        signals.setdefault(statement[3], []).append(Signal(here, statement[4]))
        if scale is None:
            raise ValueError(f"{path} has no timescale")

        for line in vcd:
            if not line or line[0] in "$ \n":
                continue
            if line[0] == "#":
                time_ps = int(line[1:]) * scale
                continue
            if line[0] in "01xzXZ":
                code = line[1:].strip()
                if code in signals:
                    for signal in signals[code]:
                        signal.changes.append((time_ps, line[0].lower()))
    return [signal for group in signals.values() for signal in group], time_ps


def value_at(signal, time_ps):
    value = "x"
    for when, new in signal.changes:
        if when > time_ps:
            break
        value = new
    return value
