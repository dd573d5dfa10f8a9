# bad netlists for the self-tests of scripts/scan_shift.sh and
# scripts/reset_xcheck.sh, written at run time from the netlist under test and
# never kept. The edits are made on the text, not through the parser that the
# checks use.
import re
import sys

INSTANCE = re.compile(r"(?P<cell>sky130_fd_sc_hd__\w+)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<pins>.*?)\)\s*;",
                      re.DOTALL)


def pin_span(match, pin):
    found = re.search(r"\.%s\s*\(\s*(?P<net>[^()]*?)\s*\)" % pin, match.group("pins"))
    if found is None:
        return None
    offset = match.start("pins")
    return offset + found.start("net"), offset + found.end("net"), found.group("net")


def edit(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        # an escaped name ends at white space
        if value.startswith("\\"):
            value += " "
        text = text[:start] + value + text[end:]
    return text


def scan_flops(text):
    return [match for match in INSTANCE.finditer(text)
            if re.match(r"sky130_fd_sc_hd__sdf", match.group("cell")) and pin_span(match, "SCD")]


def reset_lost(text, pattern):
    edits = []
    for match in INSTANCE.finditer(text):
        if pattern not in match.group("name"):
            continue
        for pin in ("RESET_B", "SET_B"):
            span = pin_span(match, pin)
            if span:
                edits.append((span[0], span[1], "1'b1"))
    return edits


# port 0 transmit state without reset, so rmii_tx_en[0] stays unknown
def port_state_reset_lost(text):
    return reset_lost(text, "g_port[0].u_rmii_tx/state[")


# the host_tx_valid flop without reset
def valid_reset_lost(text):
    return reset_lost(text, "u_host_port/host_tx_valid$")


# host transmit state without reset
def host_state_reset_lost(text):
    return reset_lost(text, "u_host_port/tx_state[")


# apb_pready cut from its driver
def output_cut(text):
    port = "apb_pready"
    edits = []
    for match in INSTANCE.finditer(text):
        for pin in ("Q", "X"):
            span = pin_span(match, pin)
            if span and span[2] == port:
                edits.append((span[0], span[1], port + "_cut"))
    for match in re.finditer(r"assign\s+%s\s*=" % port, text):
        edits.append((match.start(), match.end(), "assign %s_cut =" % port))
    return edits[:1]


# first and last scan flops in the file exchange their scan data
def scan_swap(text):
    flops = scan_flops(text)
    if len(flops) < 2:
        return []
    first, last = pin_span(flops[0], "SCD"), pin_span(flops[-1], "SCD")
    return [(first[0], first[1], last[2]), (last[0], last[1], first[2])]


# scan enable of the middle scan flop in the file tied low
def scan_enable(text):
    flops = scan_flops(text)
    if not flops:
        return []
    span = pin_span(flops[len(flops) // 2], "SCE")
    return [(span[0], span[1], "1'b0")] if span else []


# the first lockup latch in the file replaced by a buffer
def lockup_bypass(text):
    for match in INSTANCE.finditer(text):
        if match.group("cell").startswith("sky130_fd_sc_hd__dlxtn_"):
            data, output = pin_span(match, "D"), pin_span(match, "Q")
            if data and output:
                replacement = "sky130_fd_sc_hd__buf_1 %s (.A(%s ), .X(%s ));" % (
                    match.group("name"), data[2], output[2])
                return [(match.start(), match.end(), replacement)]
    return []


MUTANTS = {"port-state-reset": port_state_reset_lost, "valid-reset": valid_reset_lost,
           "host-state-reset": host_state_reset_lost, "output-cut": output_cut, "scan-swap": scan_swap, "scan-enable": scan_enable,
           "lockup-bypass": lockup_bypass}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: {sys.argv[0]} {{{','.join(MUTANTS)}}} NETLIST MUTANT")
    with open(sys.argv[2]) as handle:
        text = handle.read()
    edits = MUTANTS[sys.argv[1]](text)
    if not edits:
        sys.exit(f"{sys.argv[1]}: nothing to change in {sys.argv[2]}")
    with open(sys.argv[3], "w") as handle:
        handle.write(edit(text, edits))
    print(f"{sys.argv[1]}: {len(edits)} connections changed")


if __name__ == "__main__":
    main()
