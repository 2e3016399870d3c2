#!/usr/bin/env python3
"""Write the STIL test protocol of bira_top from the chain reports of both levels."""

import argparse
import random
import re
import sys
import textwrap
from pathlib import Path

TILES = 8
GROUPS = 4
TILE_CHAINS = (0, 1)
TOP_CHAINS = (16, 17)

# Scan clock as constrained for shift: 5 ns, group g rising at 1.25 g ns and high for 2.5 ns.
# Scan data of each group has 2 ns outside the block, in and out, against its own clock.
SCAN_PERIOD = 5.0
GROUP_OFFSET = 1.25
PULSE_WIDTH = 2.5
PORT_BUDGET = 2.0

# One vector a shift, starting 1 ns before scan_clk0 rises. Each group forces its scan inputs 1 ns
# after its previous rising edge and strobes 1 ns before its next one, the middle of either budget.
VECTOR_PERIOD = SCAN_PERIOD
FIRST_RISE = 1.0
FORCE_DELAY = PORT_BUDGET / 2
STROBE_LEAD = PORT_BUDGET / 2

SHIFT_WFT = "_shift_WFT_"
PATTERN = "bira_top_chain_test"
WRAP = 96


class ReportError(Exception):
    pass


def read_chain_report(path, expected_chains):
    """Return {chain: (length, inversion)} from a scan_chains.rpt of scan_stitch.tcl."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None

    chains = {}
    flops = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)", line.strip())
        if header:
            chain, scan_in, scan_out, length = (int(value) for value in header.groups())
            if scan_in != chain or scan_out != chain:
                raise ReportError(f"{path}:{number}: chain {chain} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
            if chain in chains:
                raise ReportError(f"{path}:{number}: chain {chain} listed twice")
            chains[chain] = length
            flops[chain] = []
            continue
        fields = line.split()
        if len(fields) != 4 or not all(field.isdigit() for field in fields[:3]):
            raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
        chain, position, inverted = (int(field) for field in fields[:3])
        if chain not in flops:
            raise ReportError(f"{path}:{number}: flop of chain {chain} before its chain line")
        if position != len(flops[chain]) + 1:
            raise ReportError(f"{path}:{number}: chain {chain} position {position} out of order")
        if inverted not in (0, 1):
            raise ReportError(f"{path}:{number}: inversion must be 0 or 1")
        flops[chain].append(inverted)

    if sorted(chains) != sorted(expected_chains):
        raise ReportError(f"{path}: chains {sorted(chains)}, expected {list(expected_chains)}")
    result = {}
    for chain, length in chains.items():
        if len(flops[chain]) != length:
            raise ReportError(f"{path}: chain {chain} has length {length} but lists {len(flops[chain])} flops")
        if length == 0:
            raise ReportError(f"{path}: chain {chain} is empty")
        result[chain] = (length, flops[chain][-1])
    return result


def read_top_ports(path):
    """Return [(name, direction, width)] of bira_top in port order."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"module\s+bira_top\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise ReportError(f"{path}: no bira_top port list")
    ports = []
    for declaration in header.group(1).split(","):
        match = re.fullmatch(r"\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*", declaration)
        if not match:
            raise ReportError(f"{path}: cannot read port '{declaration.strip()}'")
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 1
        if high is not None and int(low) != 0:
            raise ReportError(f"{path}: port {name} does not start at bit 0")
        ports.append((name, "In" if direction == "input" else "Out", width))
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def chain_group(chain):
    return 0 if chain in TOP_CHAINS else (chain // 2) % GROUPS


def group_timing(group):
    """Edges, strobe and force of a group in the shift vector, in ns."""
    rise = FIRST_RISE + GROUP_OFFSET * group
    fall = rise + PULSE_WIDTH
    strobe = rise - STROBE_LEAD
    force = rise - SCAN_PERIOD + FORCE_DELAY
    # A group whose window opens before the vector forces after its own pulse instead, for the
    # next vector's edge, so it takes its data one vector ahead.
    ahead = force < 0
    if ahead:
        force += VECTOR_PERIOD
    # A clock whose high phase runs past the vector rests high and pulses low, so every vector
    # begins and ends with it at rest and the rising edge stays at its own time.
    rest = 1 if fall >= VECTOR_PERIOD else 0
    if rest:
        fall -= VECTOR_PERIOD
    if not (0 <= strobe < rise < VECTOR_PERIOD and 0 <= force < VECTOR_PERIOD and 0 <= fall < VECTOR_PERIOD):
        raise ReportError(f"group {group} does not fit the {VECTOR_PERIOD:g} ns vector")
    return {"rise": rise, "fall": fall, "strobe": strobe, "force": force, "ahead": ahead, "rest": rest}


def encode(data):
    """Scan data with long runs of a short unit written as STIL repeats, wrapped into lines."""
    tokens = []
    literal = ""
    index = 0
    while index < len(data):
        best = None
        for unit in range(1, 5):
            chunk = data[index:index + unit]
            count = 1
            while data[index + count * unit:index + (count + 1) * unit] == chunk:
                count += 1
            if len(chunk) == unit and count * unit >= 16 and (best is None or count * unit > best[0] * len(best[1])):
                best = (count, chunk)
        if best:
            tokens += [literal[start:start + WRAP] for start in range(0, len(literal), WRAP)]
            literal = ""
            tokens.append(f"\\r{best[0]} {best[1]}")
            index += best[0] * len(best[1])
        else:
            literal += data[index]
            index += 1
    tokens += [literal[start:start + WRAP] for start in range(0, len(literal), WRAP)]

    lines = []
    for token in tokens:
        if lines and len(lines[-1]) + len(token) < WRAP:
            lines[-1] += " " + token
        else:
            lines.append(token)
    return lines


def assignment(name, data, indent):
    lines = encode(data)
    if len(lines) == 1:
        return f'{indent}"{name}" = {lines[0]};\n'
    body = "".join(f"{indent}  {line}\n" for line in lines)
    return f'{indent}"{name}" =\n{body}{indent}  ;\n'


def signal_group(name, members, attributes=""):
    lines = [""]
    for member in members:
        term = f'"{member}"'
        if lines[-1] and len(lines[-1]) + len(term) + 3 > WRAP:
            lines[-1] += " +"
            lines.append(term)
        else:
            lines[-1] += f" + {term}" if lines[-1] else term
    body = "\n    ".join(lines)
    return f"  \"{name}\" = '{body}'{attributes};\n" if not attributes else f"  \"{name}\" = '{body}' {attributes}\n"


def time(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return f"'{text}ns'"


def write_stil(out, ports, chains, seed, sources, preload=True):
    inputs = [bit for name, direction, width in ports if direction == "In" for bit in bits(name, width)]
    outputs = [bit for name, direction, width in ports if direction == "Out" for bit in bits(name, width)]
    scan_clocks = [f"scan_clk{group}" for group in range(GROUPS)]
    scan_in = [f"scan_in[{chain}]" for chain in sorted(chains)]
    scan_out = [f"scan_out[{chain}]" for chain in sorted(chains)]
    for name in scan_clocks + scan_in + ["scan_en", "test_mode", "rst_n", "apb_presetn", "clk", "apb_pclk"]:
        if name not in inputs:
            raise ReportError(f"bira_top has no input {name}")
    for name in scan_out:
        if name not in outputs:
            raise ReportError(f"bira_top has no output {name}")
    other_inputs = [name for name in inputs if name not in scan_clocks + scan_in]
    other_outputs = [name for name in outputs if name not in scan_out]
    longest = max(length for length, _ in chains.values())

    timing = [group_timing(group) for group in range(GROUPS)]
    ahead_groups = [group for group in range(GROUPS) if timing[group]["ahead"]]
    ahead_chains = [chain for chain in sorted(chains) if chain_group(chain) in ahead_groups]
    high_groups = [group for group in range(GROUPS) if timing[group]["rest"]]
    at_rest = "".join(str(timing[group]["rest"]) for group in range(GROUPS))

    def group_chains(group):
        return [chain for chain in sorted(chains) if chain_group(chain) == group]

    def group_list(groups):
        names = [str(group) for group in groups]
        return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]

    emit = out.write
    emit(f"// Generated by scripts/gen_stil.py from {sources[0]} and {sources[1]}. Do not edit.\n")
    emit("STIL 1.0 { Design 2005; }\n\n")
    emit("Header {\n")
    emit('  Title "bira_top scan test protocol";\n')
    emit("}\n\n")

    # Signals
    emit("Signals {\n")
    for name in inputs:
        emit(f'  "{name}" In;\n')
    for name in outputs:
        emit(f'  "{name}" Out;\n')
    emit("}\n\n")

    emit("SignalGroups {\n")
    emit(signal_group("_pi", inputs))
    emit(signal_group("_po", outputs))
    emit(signal_group("_scan_clk", scan_clocks))
    emit(signal_group("_si", scan_in, "{ ScanIn; }"))
    emit(signal_group("_so", scan_out, "{ ScanOut; }"))
    for number in range(GROUPS):
        members = group_chains(number)
        emit(signal_group(f"_g{number}_si", [f"scan_in[{chain}]" for chain in members]))
        emit(signal_group(f"_g{number}_so", [f"scan_out[{chain}]" for chain in members]))
    if ahead_chains:
        emit(signal_group("_ahead_si", [f"scan_in[{chain}]" for chain in ahead_chains]))
    emit(signal_group("_other_in", other_inputs))
    emit(signal_group("_other_out", other_outputs))
    emit("}\n\n")

    # Chains
    emit("ScanStructures {\n")
    for chain in sorted(chains):
        length, inversion = chains[chain]
        emit(f'  ScanChain "chain{chain}" {{\n')
        emit(f"    ScanLength {length};\n")
        emit(f'    ScanIn "scan_in[{chain}]";\n')
        emit(f'    ScanOut "scan_out[{chain}]";\n')
        emit(f"    ScanInversion {inversion};\n")
        emit('    ScanEnable "scan_en";\n')
        emit(f'    ScanMasterClock "scan_clk{chain_group(chain)}";\n')
        emit("  }\n")
    emit("}\n\n")

    # Timing
    notes = [f"Shift runs one {VECTOR_PERIOD:g} ns vector a bit, with every group's clock at its constrained edges "
             f"(group g rises at {FIRST_RISE:g} + {GROUP_OFFSET:g} g ns). A group forces its scan inputs "
             f"{FORCE_DELAY:g} ns after its previous rising edge and strobes {STROBE_LEAD:g} ns before its next one."]
    if ahead_groups:
        notes.append(f"Groups {group_list(ahead_groups)} therefore force after their own pulse, for the next "
                     "vector's edge, and load_unload gives them their data one vector ahead.")
        if not preload:
            notes.append("This protocol leaves out that preload vector, so their data arrives a vector late.")
    if high_groups:
        notes.append(f"Clock{'s' if len(high_groups) > 1 else ''} {group_list(high_groups)} rest high and pulse "
                     "low (return to one), since their high phase runs into the next vector.")
    emit(textwrap.fill(" ".join(notes), WRAP, initial_indent="// ", subsequent_indent="// ") + "\n")
    emit("Timing {\n")
    emit(f'  WaveformTable "{SHIFT_WFT}" {{\n')
    emit(f"    Period {time(VECTOR_PERIOD)};\n")
    emit("    Waveforms {\n")
    for group, edges in enumerate(timing):
        if edges["rest"]:
            pulse = f"'0ns' U; {time(edges['fall'])} D; {time(edges['rise'])} U;"
        else:
            pulse = f"'0ns' D; {time(edges['rise'])} U; {time(edges['fall'])} D;"
        strobe = f"{time(edges['strobe'])} L/H/X;"
        if edges["strobe"] > 0:
            strobe = "'0ns' X; " + strobe
        emit(f"      \"scan_clk{group}\" {{ 01 {{ '0ns' D/U; }} P {{ {pulse} }} }}\n")
        emit(f'      "_g{group}_si" {{ 01 {{ {time(edges["force"])} D/U; }} }}\n')
        emit(f'      "_g{group}_so" {{ LHX {{ {strobe} }} }}\n')
    emit("      \"_other_in\" { 01 { '0ns' D/U; } }\n")
    emit("      \"_other_out\" { X { '0ns' X; } }\n")
    emit("    }\n")
    emit("  }\n")
    emit("}\n\n")

    emit('PatternBurst "_burst_" {\n')
    emit(f'  PatList {{ "{PATTERN}"; }}\n')
    emit("}\n\n")
    emit("PatternExec {\n")
    emit('  PatternBurst "_burst_";\n')
    emit("}\n\n")

    # Procedures
    # load_unload sets every scan-related input itself and leaves the functional inputs as the
    # pattern left them.
    emit("Procedures {\n")
    emit('  "load_unload" {\n')
    emit(f'    W "{SHIFT_WFT}";\n')
    emit("    C {\n")
    emit(f'      "test_mode" = 1; "clk" = 0; "apb_pclk" = 0; "_scan_clk" = {at_rest};\n')
    emit(assignment("_so", "X" * len(scan_out), "      "))
    emit(assignment("_other_out", "X" * len(other_outputs), "      "))
    emit("    }\n")
    emit('    "scan_enable": V { "scan_en" = 1; }\n')
    if ahead_chains and preload:
        emit(f"    // Groups {group_list(ahead_groups)} take their first bit here, with every clock at rest. Their data\n")
        emit("    // is one WFC longer than the shift, and the last WFC is forced after the last pulse.\n")
        emit(f'    "preload": V {{ "_ahead_si" = {"#" * len(ahead_chains)}; }}\n')
    emit(f'    Shift {{ V {{ "_si" = {"#" * len(scan_in)}; "_so" = {"#" * len(scan_out)}; "_scan_clk" = {"P" * GROUPS}; }} }}\n')
    emit("  }\n")
    emit("}\n\n")

    # Test setup
    # test_mode rises while both resets are low and every clock is low, so no clock mux passes a
    # runt pulse. Clocks that rest high rise a vector later, and the resets are released after that.
    emit("MacroDefs {\n")
    emit('  "test_setup" {\n')
    emit(f'    W "{SHIFT_WFT}";\n')
    emit("    C {\n")
    emit(assignment("_other_in", "0" * len(other_inputs), "      "))
    emit(f'      "_scan_clk" = {"0" * GROUPS};\n')
    emit(assignment("_si", "0" * len(scan_in), "      "))
    emit(assignment("_so", "X" * len(scan_out), "      "))
    emit(assignment("_other_out", "X" * len(other_outputs), "      "))
    emit("    }\n")
    emit('    "stopped": V { "test_mode" = 0; "rst_n" = 0; "apb_presetn" = 0; }\n')
    emit('    "enter": V { "test_mode" = 1; }\n')
    if high_groups:
        emit(f"    // Clock{'s' if len(high_groups) > 1 else ''} {group_list(high_groups)} rise to rest here, a capture "
             "with scan_en low and the resets\n")
        emit("    // held, which the first load overwrites.\n")
        emit(f'    "rest": V {{ "_scan_clk" = {at_rest}; }}\n')
    emit('    "release": V { "rst_n" = 1; "apb_presetn" = 1; }\n')
    emit("  }\n")
    emit("}\n\n")

    # Pattern
    # A 0011 flush, one random load that unloads the flush, and a last load that unloads the
    # random data. Shorter chains take their padding first on load and end with X on unload.
    rng = random.Random(seed)
    flush = ("0011" * (longest // 4 + 1))[:longest]
    loads = [
        ("flush", {chain: flush for chain in chains}),
        ("random", {chain: "".join(rng.choice("01") for _ in range(longest)) for chain in chains}),
        ("unload", {chain: flush for chain in chains}),
    ]
    emit(f'Pattern "{PATTERN}" {{\n')
    emit(f'  W "{SHIFT_WFT}";\n')
    emit('  "setup": Macro "test_setup";\n')
    previous = None
    for label, load in loads:
        emit(f'  "{label}": Call "load_unload" {{\n')
        for chain in sorted(chains):
            data = load[chain] + ("0" if preload and chain in ahead_chains else "")
            emit(assignment(f"scan_in[{chain}]", data, "    "))
        for chain in sorted(chains):
            length, inversion = chains[chain]
            if previous is None:
                expected = "X" * longest
            else:
                held = previous[chain][longest - length:]
                expected = "".join("LH"[int(bit) ^ inversion] for bit in held) + "X" * (longest - length)
            emit(assignment(f"scan_out[{chain}]", expected, "    "))
        emit("  }\n")
        previous = load
    emit("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile_report", help="scan_chains.rpt of bira_tile")
    parser.add_argument("top_report", help="scan_chains.rpt of bira_top")
    parser.add_argument("output", help="STIL file to write")
    parser.add_argument("--top-rtl", default="rtl/bira_top.v", help="RTL of bira_top, for its ports")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random load")
    parser.add_argument("--no-preload", action="store_true",
                        help="leave out the preload vector of the groups forced after their own pulse "
                             "(a wrong protocol, for the failing case of the scan simulation)")
    args = parser.parse_args()

    try:
        tile = read_chain_report(args.tile_report, TILE_CHAINS)
        top = read_chain_report(args.top_report, TOP_CHAINS)
        ports = read_top_ports(args.top_rtl)
        chains = {}
        for tile_index in range(TILES):
            for local in TILE_CHAINS:
                chains[2 * tile_index + local] = tile[local]
        chains.update(top)
        output = Path(args.output)
        output.parent.mkdir(parents=True, exist_ok=True)
        partial = output.with_name(output.name + ".partial")
        try:
            with open(partial, "w") as out:
                write_stil(out, ports, chains, args.seed, (args.tile_report, args.top_report), not args.no_preload)
            partial.replace(output)
        finally:
            partial.unlink(missing_ok=True)
    except (ReportError, OSError) as error:
        print(f"gen_stil: {error}", file=sys.stderr)
        return 1

    lengths = sorted({length for length, _ in chains.values()})
    ahead = [str(group) for group in range(GROUPS) if group_timing(group)["ahead"]]
    print(f"gen_stil: {len(chains)} chains of {' and '.join(str(length) for length in lengths)} flops, "
          f"{VECTOR_PERIOD:g} ns shift vector, groups {' '.join(ahead)} forced a vector ahead"
          f"{'' if not args.no_preload else ' without their preload vector'}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
