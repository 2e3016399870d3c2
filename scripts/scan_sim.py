#!/usr/bin/env python3
"""Scan shift simulation of the bira_top netlist, driven from its STIL test protocol."""

import argparse
import bisect
import gzip
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
HARNESS = REPOSITORY / "tests" / "scan" / "scan_harness.cpp"
TOP = "bira_top"
LIBERTY_FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
LIBERTY_FLAVOURS = ("LVT", "RVT", "SLVT")


class CheckError(Exception):
    """A file, parse or simulator problem: the check cannot run."""


# ---------------------------------------------------------------------------
# STIL reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(
    r"""(?P<space>\s+)
      | (?P<comment>//[^\n]*|/\*.*?\*/)
      | (?P<annotation>\{\*.*?\*\})
      | (?P<string>"[^"\n]*")
      | (?P<expression>'[^']*')
      | (?P<punct>[{};:=])
      | (?P<word>[^\s{};:="']+)""",
    re.S | re.X,
)


@dataclass
class Token:
    kind: str
    text: str
    line: int

    @property
    def value(self):
        return self.text[1:-1] if self.kind in ("string", "expression") else self.text


@dataclass
class Item:
    head: list
    body: list = None

    @property
    def line(self):
        return self.head[0].line if self.head else 0

    def words(self):
        return [token.value for token in self.head]


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind == "annotation":
            if tokens and tokens[-1].kind == "word" and tokens[-1].text == "Ann":
                tokens.pop()
        elif kind not in ("space", "comment"):
            tokens.append(Token(kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def parse_items(tokens, path):
    stack = [[]]
    head = []
    for token in tokens:
        if token.kind == "punct" and token.text == ";":
            stack[-1].append(Item(head))
            head = []
        elif token.kind == "punct" and token.text == "{":
            item = Item(head, [])
            stack[-1].append(item)
            stack.append(item.body)
            head = []
        elif token.kind == "punct" and token.text == "}":
            if head:
                raise CheckError(f"{path}:{token.line}: missing ';' after '{' '.join(t.text for t in head)}'")
            if len(stack) == 1:
                raise CheckError(f"{path}:{token.line}: unmatched '}}'")
            stack.pop()
        else:
            head.append(token)
    if head or len(stack) != 1:
        raise CheckError(f"{path}: unexpected end of file, a block or statement is open")
    return stack[0]


def parse_time(text, path, line):
    match = re.fullmatch(r"\s*(\d+(?:\.\d*)?|\.\d+)\s*(ns|ps)\s*", text)
    if not match:
        raise CheckError(f"{path}:{line}: time '{text}' is not a plain number of ns or ps")
    value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
    return int(round(value))


def expand_data(tokens, path, line):
    """WFC data of an assignment with its \\r repeats expanded."""
    data = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token.kind != "word":
            raise CheckError(f"{path}:{line}: unexpected '{token.text}' in vector data")
        if token.text.startswith("\\r"):
            if not token.text[2:].isdigit() or index + 1 >= len(tokens):
                raise CheckError(f"{path}:{line}: bad repeat '{token.text}'")
            data.append(tokens[index + 1].text * int(token.text[2:]))
            index += 2
        elif token.text.startswith("\\"):
            raise CheckError(f"{path}:{line}: data form '{token.text}' is not supported")
        else:
            data.append(token.text)
            index += 1
    return "".join(data)


@dataclass
class Waveform:
    drives: list
    compares: list


@dataclass
class Chain:
    name: str
    length: int = None
    scan_in: str = None
    scan_out: str = None
    inversion: int = 0
    enable: str = None
    clock: str = None


@dataclass
class Protocol:
    path: str
    signals: dict = field(default_factory=dict)
    order: list = field(default_factory=list)
    groups: dict = field(default_factory=dict)
    chains: dict = field(default_factory=dict)
    tables: dict = field(default_factory=dict)
    periods: dict = field(default_factory=dict)
    procedures: dict = field(default_factory=dict)
    macros: dict = field(default_factory=dict)
    patterns: dict = field(default_factory=dict)
    bursts: dict = field(default_factory=dict)
    exec_bursts: list = field(default_factory=list)

    def error(self, line, message):
        return CheckError(f"{self.path}:{line}: {message}")

    def resolve(self, name, line):
        if name in self.signals:
            return [name]
        if name in self.groups:
            return self.groups[name]
        raise self.error(line, f"unknown signal or group '{name}'")


DRIVE_EVENTS = {"D": 0, "U": 1, "N": None, "Z": None, "P": "prior"}
COMPARE_EVENTS = {"L": 0, "H": 1, "l": 0, "h": 1, "X": None, "x": None, "T": None, "t": None, "V": None, "v": None}


def read_protocol(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}") from None
    items = parse_items(tokenize(text, path), path)
    protocol = Protocol(str(path))
    if not items or items[0].words()[:1] != ["STIL"]:
        raise CheckError(f"{path}: the first statement must be STIL")

    for item in items[1:]:
        words = item.words()
        keyword = words[0] if words else ""
        if keyword == "Signals":
            for signal in item.body:
                name, direction = (signal.words() + [None])[:2]
                if direction not in ("In", "Out", "InOut"):
                    raise protocol.error(signal.line, f"signal {name}: direction '{direction}' is not supported")
                protocol.signals[name] = direction
                protocol.order.append(name)
        elif keyword == "SignalGroups":
            for group in item.body:
                parts = group.words()
                if len(parts) != 3 or parts[1] != "=" or group.head[2].kind != "expression":
                    raise protocol.error(group.line, "a signal group must read NAME = 'expression'")
                members = []
                for term in parts[2].split("+"):
                    name = term.strip().strip('"')
                    members += protocol.resolve(name, group.line)
                protocol.groups[parts[0]] = members
        elif keyword == "ScanStructures":
            for entry in item.body:
                parts = entry.words()
                if parts[:1] != ["ScanChain"] or len(parts) != 2 or entry.body is None:
                    raise protocol.error(entry.line, "expected ScanChain NAME { ... }")
                chain = Chain(parts[1])
                for statement in entry.body:
                    key, *values = statement.words()
                    value = values[0] if values else None
                    if key == "ScanLength":
                        chain.length = int(value)
                    elif key == "ScanIn":
                        chain.scan_in = value
                    elif key == "ScanOut":
                        chain.scan_out = value
                    elif key == "ScanInversion":
                        chain.inversion = int(value)
                    elif key == "ScanEnable":
                        chain.enable = value
                    elif key == "ScanMasterClock":
                        chain.clock = value
                for key in ("length", "scan_in", "scan_out", "clock", "enable"):
                    if getattr(chain, key) is None:
                        raise protocol.error(entry.line, f"chain {chain.name} has no {key}")
                protocol.chains[chain.name] = chain
        elif keyword == "Timing":
            for table in item.body:
                read_table(protocol, table)
        elif keyword == "PatternBurst":
            lists = [entry for entry in item.body if entry.words()[:1] == ["PatList"]]
            if not lists:
                raise protocol.error(item.line, "PatternBurst without PatList")
            protocol.bursts[words[1]] = [entry.words()[0] for entry in lists[0].body]
        elif keyword == "PatternExec":
            for entry in item.body:
                if entry.words()[:1] == ["PatternBurst"]:
                    protocol.exec_bursts.append(entry.words()[1])
        elif keyword == "Procedures":
            for procedure in item.body:
                protocol.procedures[procedure.words()[0]] = procedure.body
        elif keyword == "MacroDefs":
            for macro in item.body:
                protocol.macros[macro.words()[0]] = macro.body
        elif keyword == "Pattern":
            protocol.patterns[words[1]] = item.body
        elif keyword in ("Header", "Include", "UserKeywords", "Ann"):
            continue
        else:
            raise protocol.error(item.line, f"block '{keyword}' is not supported")

    for chain in protocol.chains.values():
        for name, direction in ((chain.scan_in, "In"), (chain.scan_out, "Out"), (chain.clock, "In"), (chain.enable, "In")):
            if protocol.signals.get(name) != direction:
                raise CheckError(f"{path}: chain {chain.name}: {name} is not a signal of direction {direction}")
    if not protocol.chains:
        raise CheckError(f"{path}: no scan chains")
    return protocol


def read_table(protocol, table):
    words = table.words()
    if words[:1] != ["WaveformTable"] or table.body is None:
        raise protocol.error(table.line, "expected WaveformTable NAME { ... }")
    name = words[1]
    period = None
    waveforms = {}
    for entry in table.body:
        key = entry.words()[0]
        if key == "Period":
            period = parse_time(entry.words()[1], protocol.path, entry.line)
        elif key == "Waveforms":
            for reference in entry.body:
                signals = protocol.resolve(reference.words()[0], reference.line)
                for definition in reference.body or []:
                    characters = definition.words()[0]
                    drives = {wfc: [] for wfc in characters}
                    compares = {wfc: [] for wfc in characters}
                    for event in definition.body or []:
                        parts = event.words()
                        if len(parts) != 2 or event.head[0].kind != "expression":
                            raise protocol.error(event.line, "an event must read 'time' EVENTS")
                        moment = parse_time(parts[0], protocol.path, event.line)
                        choices = parts[1].split("/")
                        if len(choices) == 1:
                            choices *= len(characters)
                        if len(choices) != len(characters):
                            raise protocol.error(event.line, f"{len(choices)} events for WFCs '{characters}'")
                        for wfc, choice in zip(characters, choices):
                            if choice in DRIVE_EVENTS:
                                if DRIVE_EVENTS[choice] != "prior":
                                    drives[wfc].append((moment, DRIVE_EVENTS[choice]))
                            elif choice in COMPARE_EVENTS:
                                compares[wfc].append((moment, COMPARE_EVENTS[choice]))
                            else:
                                raise protocol.error(event.line, f"event '{choice}' is not supported")
                    for wfc in characters:
                        for signal in signals:
                            waveforms.setdefault(signal, {})[wfc] = Waveform(drives[wfc], compares[wfc])
    if period is None:
        raise protocol.error(table.line, f"WaveformTable {name} has no Period")
    for signal, table_waveforms in waveforms.items():
        for wfc, waveform in table_waveforms.items():
            for moment, _ in waveform.drives + waveform.compares:
                if moment >= period:
                    raise protocol.error(table.line, f"{name}: event of {signal} '{wfc}' at {moment} ps "
                                                     f"lies outside the {period} ps period")
    protocol.tables[name] = waveforms
    protocol.periods[name] = period


# ---------------------------------------------------------------------------
# Pattern expansion into timed events
# ---------------------------------------------------------------------------

@dataclass
class Strobe:
    signal: str
    time: int
    expected: int
    context: int


class Expander:
    def __init__(self, protocol):
        self.protocol = protocol
        self.index = {name: number for number, name in enumerate(protocol.order)}
        self.wfcs = {}
        self.table = None
        self.now = 0
        self.driven = {}
        self.drives = []
        self.strobes = []
        self.contexts = []
        self.starts = []
        self.labels = []
        self.vectors = 0
        self.shifting = 0
        self.shift_periods = set()
        self.observed_outputs = {chain.scan_out for chain in protocol.chains.values()}

    def error(self, line, message):
        return self.protocol.error(line, message)

    def run(self):
        bursts = self.protocol.exec_bursts or list(self.protocol.bursts)
        if not bursts:
            raise CheckError(f"{self.protocol.path}: no PatternBurst to run")
        for burst in bursts:
            if burst not in self.protocol.bursts:
                raise CheckError(f"{self.protocol.path}: unknown PatternBurst {burst}")
            for pattern in self.protocol.bursts[burst]:
                if pattern not in self.protocol.patterns:
                    raise CheckError(f"{self.protocol.path}: unknown Pattern {pattern}")
                self.labels = [pattern]
                self.block(self.protocol.patterns[pattern], {})
        if self.vectors == 0:
            raise CheckError(f"{self.protocol.path}: the patterns hold no vectors")

    def assign(self, statement, streams):
        parts = statement.head
        if len(parts) < 3 or parts[1].text != "=":
            raise self.error(statement.line, "expected SIGNAL = DATA")
        signals = self.protocol.resolve(parts[0].value, statement.line)
        data = expand_data(parts[2:], self.protocol.path, statement.line)
        if len(data) != len(signals):
            raise self.error(statement.line, f"{len(data)} WFCs for {len(signals)} signals of {parts[0].value}")
        for signal, wfc in zip(signals, data):
            if wfc in "#%":
                stream = streams.get(signal)
                if not stream or stream[1] >= len(stream[0]):
                    raise self.error(statement.line, f"no parameter data left for {signal}")
                wfc = stream[0][stream[1]]
                stream[1] += 1
            self.wfcs[signal] = wfc

    def vector(self, line):
        if self.table is None:
            raise self.error(line, "vector before any W statement")
        waveforms = self.protocol.tables[self.table]
        self.contexts.append((self.vectors, " ".join(self.labels)))
        self.starts.append(self.now)
        if self.shifting:
            self.shift_periods.add(self.protocol.periods[self.table])
        context = len(self.contexts) - 1
        for signal in self.protocol.order:
            wfc = self.wfcs.get(signal)
            if wfc is None:
                raise self.error(line, f"{signal} has no WFC in this vector")
            waveform = waveforms.get(signal, {}).get(wfc)
            if waveform is None:
                raise self.error(line, f"WaveformTable {self.table} defines no '{wfc}' for {signal}")
            direction = self.protocol.signals[signal]
            if (waveform.drives and direction == "Out") or (waveform.compares and direction == "In"):
                raise self.error(line, f"'{wfc}' of {signal} does not suit a signal of direction {direction}")
            for moment, value in waveform.drives:
                if self.driven.get(signal, "unset") != value:
                    self.drives.append((self.now + moment, signal, value))
                    self.driven[signal] = value
            compared = False
            for moment, value in waveform.compares:
                if value is not None:
                    self.strobes.append(Strobe(signal, self.now + moment, value, context))
                    compared = True
            # Scan outputs are sampled in every vector, so the shift model can check them where the
            # STIL expects X.
            if not compared and signal in self.observed_outputs:
                moments = [moment for definition in waveforms[signal].values()
                           for moment, value in definition.compares if value is not None]
                if moments:
                    self.strobes.append(Strobe(signal, self.now + min(moments), None, context))
        self.now += self.protocol.periods[self.table]
        self.vectors += 1

    def block(self, items, streams):
        for statement in items:
            words = statement.words()
            label = None
            if len(words) >= 2 and words[1] == ":":
                label = words[0]
                statement = Item(statement.head[2:], statement.body)
                words = words[2:]
            if not words:
                raise self.error(statement.line, "empty statement")
            keyword = words[0]
            if label:
                self.labels.append(label)
            if keyword == "W":
                if words[1] not in self.protocol.tables:
                    raise self.error(statement.line, f"unknown WaveformTable {words[1]}")
                self.table = words[1]
            elif keyword in ("C", "F"):
                for assignment in statement.body or []:
                    self.assign(assignment, streams)
            elif keyword == "V":
                for assignment in statement.body or []:
                    self.assign(assignment, streams)
                self.vector(statement.line)
            elif keyword == "Loop":
                for _ in range(int(words[1])):
                    self.block(statement.body, streams)
            elif keyword == "Shift":
                self.shift(statement, streams)
            elif keyword in ("Call", "Macro"):
                self.call(statement, keyword, words[1])
            elif keyword in ("Ann", "Stop"):
                pass
            else:
                raise self.error(statement.line, f"statement '{keyword}' is not supported")
            if label:
                self.labels.pop()

    def shift(self, statement, streams):
        used = set()
        for vector in statement.body or []:
            for assignment in vector.body or []:
                signals = self.protocol.resolve(assignment.head[0].value, assignment.line)
                data = expand_data(assignment.head[2:], self.protocol.path, assignment.line)
                used.update(signal for signal, wfc in zip(signals, data) if wfc in "#%")
        step = 0
        while True:
            left = {signal: len(streams[signal][0]) - streams[signal][1] if signal in streams else 0 for signal in used}
            if not any(left.values()):
                break
            if not all(left.values()):
                empty = sorted(signal for signal, count in left.items() if not count)
                raise self.error(statement.line, f"shift data of {', '.join(empty[:4])} ends before the rest")
            self.labels.append(f"shift {step + 1}")
            self.shifting += 1
            self.block(statement.body, streams)
            self.shifting -= 1
            self.labels.pop()
            step += 1

    def call(self, statement, keyword, name):
        table = self.protocol.procedures if keyword == "Call" else self.protocol.macros
        if name not in table:
            raise self.error(statement.line, f"unknown {'procedure' if keyword == 'Call' else 'macro'} {name}")
        streams = {}
        for parameter in statement.body or []:
            parts = parameter.head
            if len(parts) < 3 or parts[1].text != "=":
                raise self.error(parameter.line, "expected SIGNAL = DATA")
            signals = self.protocol.resolve(parts[0].value, parameter.line)
            data = expand_data(parts[2:], self.protocol.path, parameter.line)
            if len(data) % len(signals):
                raise self.error(parameter.line, f"{len(data)} WFCs do not divide among {len(signals)} signals")
            for offset, signal in enumerate(signals):
                streams[signal] = [data[offset::len(signals)], 0]
        saved_table = self.table
        self.block(table[name], streams)
        if keyword == "Call":
            self.table = saved_table
        for signal, (data, used) in streams.items():
            if used != len(data):
                raise self.error(statement.line, f"{name}: {len(data) - used} WFCs of {signal} not used")


# ---------------------------------------------------------------------------
# Cell models from the kit's Liberty
# ---------------------------------------------------------------------------

def liberty_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for family in LIBERTY_FAMILIES:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(folder.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {family} {flavour} TT Liberty under {folder}")
            files.append(found[-1])
    return files


BRACE = re.compile(r"[{}]")
NESTED = re.compile(r"\{[^{}]*\}")


def group_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.end()
    raise CheckError("unbalanced braces in a Liberty file")


def strip_groups(text):
    """Text of a Liberty group body with its nested groups removed."""
    while True:
        text, count = NESTED.subn("", text)
        if not count:
            return text


def groups(text, kind):
    """(arguments, body) of every group KIND (...) { ... } in text."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*\{{", text):
        end = group_end(text, match.end())
        found.append((match.group(1).strip().strip('"'), text[match.end():end - 1]))
    return found


def attributes(text):
    plain = strip_groups(text)
    return {key: value.strip().strip('"') for key, value in re.findall(r"(\w+)\s*:\s*([^;]+);", plain)}


def liberty_expression(text, cell):
    expression = text.strip()
    if expression in ("0", "1"):
        return f"1'b{expression}"
    if re.search(r"[^\w\s!*+^()&|']", expression):
        raise CheckError(f"cell {cell}: function '{text}' is not supported")
    if "'" in expression:
        raise CheckError(f"cell {cell}: postfix negation in '{text}' is not supported")
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(\w)\s+(?=[\w~(])", r"\1 & ", expression)


def cell_model(name, body):
    pins = {}
    for pin, text in groups(body, "pin"):
        pins[pin] = attributes(text)
    cell_attributes = attributes(body)
    inputs = sorted(pin for pin, values in pins.items() if values.get("direction") == "input")
    outputs = sorted(pin for pin, values in pins.items() if values.get("direction") == "output")
    lines = [f"module {name} ({', '.join([f'input {pin}' for pin in inputs] + [f'output {pin}' for pin in outputs])});"]

    if cell_attributes.get("clock_gating_integrated_cell"):
        if cell_attributes["clock_gating_integrated_cell"] != "latch_posedge_precontrol":
            raise CheckError(f"cell {name}: clock gate style {cell_attributes['clock_gating_integrated_cell']} is not supported")
        clock = next(pin for pin, values in pins.items() if values.get("clock_gate_clock_pin") == "true")
        enable = next(pin for pin, values in pins.items() if values.get("clock_gate_enable_pin") == "true")
        test = [pin for pin, values in pins.items() if values.get("clock_gate_test_pin") == "true"]
        gated = next(pin for pin, values in pins.items() if values.get("clock_gate_out_pin") == "true")
        enables = " | ".join([enable] + test)
        lines += [
            "  reg open;",
            f"  always @* if (!{clock}) open = {enables};",
            f"  assign {gated} = {clock} & open;",
            "endmodule",
        ]
        return "\n".join(lines)

    for arguments, text in groups(body, "ff"):
        values = attributes(text)
        if "clear" in values or "preset" in values:
            raise CheckError(f"cell {name}: flip-flops with clear or preset are not supported")
        state, inverse = [part.strip() for part in arguments.split(",")]
        clocked = values["clocked_on"].replace("(", "").replace(")", "").strip()
        edge = "negedge" if clocked.startswith("!") else "posedge"
        lines += [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            f"  always @({edge} {clocked.lstrip('!')}) {state} <= {liberty_expression(values['next_state'], name)};",
        ]
    for arguments, text in groups(body, "latch"):
        values = attributes(text)
        state, inverse = [part.strip() for part in arguments.split(",")]
        lines += [
            f"  reg {state};",
            f"  wire {inverse} = ~{state};",
            f"  always @* if ({liberty_expression(values['enable'], name)}) {state} = {liberty_expression(values['data_in'], name)};",
        ]
    if groups(body, "statetable"):
        raise CheckError(f"cell {name}: state tables are not supported")

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise CheckError(f"cell {name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {liberty_expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(masters, path):
    # Fill, tap and decap cells have no Liberty view and no signal pins.
    models = {name: f"module {name};\nendmodule" for name in masters if re.match(r"(TAPCELL|FILLER|DECAP)", name)}
    wanted = set(masters)
    for library in liberty_files():
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in models:
                continue
            models[name] = cell_model(name, text[match.end():group_end(text, match.end()) - 1])
    missing = sorted(wanted - set(models))
    if missing:
        raise CheckError(f"no Liberty model for {', '.join(missing[:8])}")
    path.write_text("// Generated by scripts/scan_sim.py from the kit's TT Liberty. Do not edit.\n"
                    + "\n\n".join(models[name] for name in sorted(models)) + "\n")


def netlist_masters(paths):
    masters = set()
    modules = set()
    for path in paths:
        text = path.read_text()
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+", text, re.M))
    return masters - modules, modules


def netlist_ports(path, module):
    text = path.read_text()
    match = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", match.group(1), re.M):
        width = int(high) - int(low) + 1 if high else 1
        ports[name] = (direction, width)
    return ports


# ---------------------------------------------------------------------------
# Verilator build and run
# ---------------------------------------------------------------------------

def signal_table(protocol, ports):
    lines = ["// Generated by scripts/scan_sim.py: the STIL signals as ports of the model. Do not edit.",
             "static const Signal signals[] = {"]
    used = set()
    for name in protocol.order:
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
        if not match:
            raise CheckError(f"signal {name} is not a port bit")
        port, bit = match.group(1), int(match.group(2) or 0)
        if port not in ports:
            raise CheckError(f"signal {name}: {TOP} has no port {port}")
        direction, width = ports[port]
        if bit >= width or (match.group(2) is None) != (width == 1):
            raise CheckError(f"signal {name} does not match port {port} of width {width}")
        expected = "input" if protocol.signals[name] == "In" else "output"
        if direction != expected:
            raise CheckError(f"signal {name} is {protocol.signals[name]} in the STIL but an {direction} of {TOP}")
        used.add((port, bit))
        setter = f"[](V{TOP}* top, int value) {{ set_bit(top->{port}, {bit}, value); }}" if direction == "input" else "nullptr"
        lines.append(f'  {{"{name}", {setter}, [](V{TOP}* top) {{ return get_bit(top->{port}, {bit}); }}}},')
    lines.append("};")
    missing = [f"{port}[{bit}]" for port, (_, width) in ports.items() for bit in range(width) if (port, bit) not in used]
    if missing:
        raise CheckError(f"the STIL lacks ports of {TOP}: {', '.join(missing[:8])}")
    return "\n".join(lines) + "\n"


def build_model(work, netlists, cells, table, jobs, timeout):
    source = (work / "model").resolve()
    source.mkdir(parents=True, exist_ok=True)
    (source / "scan_signals.h").write_text(table)
    binary = source / f"V{TOP}"
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", str(jobs),
        "--top-module", TOP, "--Mdir", str(source / "obj"), "-o", str(binary),
        "-O2", "--x-assign", "0", "--x-initial", "0", "--output-split", "20000", "--output-split-cfuncs", "5000",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-CFLAGS", "-O2", "-CFLAGS", f"-I{source}",
        # The settle and construction code is half the source and runs once, so it is compiled
        # without optimization.
        "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2",
        str(HARNESS), str(cells),
    ] + [str(path) for path in netlists]

    # Rebuild only when the model's inputs change, since a build takes minutes.
    key = hashlib.sha256()
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    for part in [" ".join(command), version, HARNESS.read_text(), table, cells.read_text()] + [path.read_text() for path in netlists]:
        key.update(hashlib.sha256(part.encode()).digest())
    stamp = source / "build.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == key.hexdigest():
        return binary, 0.0

    stamp.unlink(missing_ok=True)
    binary.unlink(missing_ok=True)
    log = work / "verilator.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"Verilator build timed out after {timeout} s, see {log}") from None
    if result.returncode or not binary.exists():
        raise CheckError(f"Verilator build failed (exit {result.returncode}), see {log}")
    stamp.write_text(key.hexdigest())
    return binary, time.monotonic() - started


def write_stimulus(expander, path):
    index = expander.index
    events = {}
    for moment, signal, value in expander.drives:
        events.setdefault(moment, ([], []))[1].append((signal, value))
    for number, strobe in enumerate(expander.strobes):
        events.setdefault(strobe.time, ([], []))[0].append(number)
    order = []
    with open(path, "w") as out:
        for moment in sorted(events):
            strobes, drives = events[moment]
            out.write(f"T {moment}\n")
            for number in strobes:
                out.write(f"S {index[expander.strobes[number].signal]}\n")
                order.append(number)
            for signal, value in drives:
                out.write(f"D {index[signal]} {0 if value is None else value}\n")
    return order


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def shift_model(protocol, expander, chain):
    """Expected scan_out at each strobe from the scan_in value at every clock pulse before it."""
    clock, scan_in, enable = chain.clock, chain.scan_in, chain.enable
    watched = {clock, scan_in, enable, "test_mode"}
    drives = sorted((moment, signal, value) for moment, signal, value in expander.drives if signal in watched)
    strobes = sorted((strobe.time, number) for number, strobe in enumerate(expander.strobes) if strobe.signal == chain.scan_out)

    state = {signal: None for signal in watched}
    pulses = []
    position = 0
    expected = {}
    for moment, number in strobes:
        while position < len(drives) and drives[position][0] < moment:
            stamp = drives[position][0]
            rising = False
            while position < len(drives) and drives[position][0] == stamp:
                _, signal, value = drives[position]
                if signal == clock and value == 1 and state[clock] == 0:
                    rising = True
                state[signal] = value
                position += 1
            # A pulse without scan_en and test_mode high loads functional data, so the chain is
            # unknown until it has been refilled.
            if rising:
                shifting = state[enable] == 1 and state["test_mode"] != 0
                pulses.append(state[scan_in] if shifting else "reset")
        if len(pulses) >= chain.length:
            window = pulses[len(pulses) - chain.length:]
            source = window[0]
            if "reset" not in window and source in (0, 1):
                expected[number] = source ^ chain.inversion
    return expected


def port_timing(expander, chain, period, budget):
    """Scan data changes inside a shift edge's setup window, and strobes before the output is valid."""
    # The ports have the budget outside the block against a clock of this period, so data must
    # settle period - budget before its edge, and an output is valid period - budget after one.
    clock, scan_in, enable = chain.clock, chain.scan_in, chain.enable
    watched = {clock, scan_in, enable, "test_mode"}
    drives = sorted((moment, signal, value) for moment, signal, value in expander.drives if signal in watched)
    state = {signal: None for signal in watched}
    edges = []
    shift_edges = []
    changes = []
    position = 0
    while position < len(drives):
        stamp = drives[position][0]
        rising = False
        while position < len(drives) and drives[position][0] == stamp:
            _, signal, value = drives[position]
            if signal == clock and value == 1 and state[clock] == 0:
                rising = True
            if signal == scan_in:
                changes.append(stamp)
            state[signal] = value
            position += 1
        if rising:
            edges.append(stamp)
            if state[enable] == 1 and state["test_mode"] != 0:
                shift_edges.append(stamp)

    window = period - budget
    faults = []
    for edge in shift_edges:
        index = bisect.bisect_right(changes, edge - window)
        if index < len(changes) and changes[index] <= edge:
            faults.append((changes[index], f"{scan_in} changes {(edge - changes[index]) / 1000:g} ns before a shift "
                                           f"edge of {clock}, inside its {window / 1000:g} ns setup window"))
    for strobe in expander.strobes:
        if strobe.signal != chain.scan_out or strobe.expected is None:
            continue
        index = bisect.bisect_right(edges, strobe.time - window)
        if index < len(edges) and edges[index] <= strobe.time:
            faults.append((strobe.time, f"{chain.scan_out} is strobed {(strobe.time - edges[index]) / 1000:g} ns after "
                                        f"an edge of {clock}, before it is valid at {window / 1000:g} ns"))
    return sorted(faults)


def vector_at(expander, moment):
    index = max(bisect.bisect_right(expander.starts, moment) - 1, 0)
    return expander.contexts[index]


def report(protocol, expander, observed, order, log, period, budget):
    values = {}
    for position, number in enumerate(order):
        values[number] = int(observed[position])

    failures = 0
    rows = []
    for chain in sorted(protocol.chains.values(), key=lambda item: chain_key(item.name)):
        stil_total = stil_miss = 0
        first_stil = None
        for number, strobe in enumerate(expander.strobes):
            if strobe.signal != chain.scan_out or strobe.expected is None:
                continue
            stil_total += 1
            if values[number] != strobe.expected:
                stil_miss += 1
                first_stil = first_stil or (number, strobe)
        model = shift_model(protocol, expander, chain)
        model_miss = sum(1 for number, bit in model.items() if values[number] != bit)
        first_model = min((number for number, bit in model.items() if values[number] != bit), default=None)
        faults = port_timing(expander, chain, period, budget)
        passed = stil_miss == 0 and model_miss == 0 and stil_total > 0 and len(model) >= chain.length and not faults
        failures += not passed
        rows.append((chain, stil_total, stil_miss, len(model), model_miss, len(faults), passed))
        if faults:
            moment, message = faults[0]
            vector, labels = vector_at(expander, moment)
            log.append(f"{chain.name}: {message}, first at vector {vector} ({labels})")
        if first_stil:
            number, strobe = first_stil
            vector, labels = expander.contexts[strobe.context]
            log.append(f"{chain.name}: first STIL miss at vector {vector} ({labels}), "
                       f"expected {strobe.expected}, got {values[number]}")
        if first_model is not None:
            vector, labels = expander.contexts[expander.strobes[first_model].context]
            log.append(f"{chain.name}: first shift-model miss at vector {vector} ({labels}), "
                       f"expected {model[first_model]}, got {values[first_model]}")
        if not passed and stil_total == 0:
            log.append(f"{chain.name}: the STIL compares nothing on {chain.scan_out}")
        if not passed and len(model) < chain.length:
            log.append(f"{chain.name}: only {len(model)} strobes follow {chain.length} shifts, too few to check")
    return rows, failures


def chain_key(name):
    digits = re.findall(r"\d+", name)
    return (int(digits[-1]) if digits else 0, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil", help="STIL protocol of bira_top")
    parser.add_argument("top_netlist", help="Verilog netlist of bira_top")
    parser.add_argument("tile_netlist", help="Verilog netlist of bira_tile")
    parser.add_argument("--work", default="build/scan_sim", help="build and run folder")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs")
    parser.add_argument("--build-timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--run-timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--clock-period", type=float, default=5.0, help="scan clock period in shift, ns")
    parser.add_argument("--port-budget", type=float, default=2.0,
                        help="input and output delay of the scan ports outside the block, ns")
    args = parser.parse_args()

    started = time.monotonic()
    lines = []
    try:
        try:
            protocol = read_protocol(args.stil)
            expander = Expander(protocol)
            expander.run()
        except (ValueError, IndexError, KeyError, TypeError, AttributeError) as error:
            raise CheckError(f"{args.stil}: malformed STIL ({type(error).__name__}: {error})") from None

        netlists = [Path(args.tile_netlist), Path(args.top_netlist)]
        for path in netlists:
            if not path.is_file():
                raise CheckError(f"{path}: no such netlist")
        if shutil.which("verilator") is None:
            raise CheckError("verilator is not on PATH")
        if not HARNESS.is_file():
            raise CheckError(f"{HARNESS}: missing")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        masters, modules = netlist_masters(netlists)
        for module in (TOP, "bira_tile"):
            if module not in modules:
                raise CheckError(f"no module {module} in the netlists")
        cells = work / "cells.v"
        write_cell_models(masters, cells)
        table = signal_table(protocol, netlist_ports(Path(args.top_netlist), TOP))
        binary, build_seconds = build_model(work, netlists, cells, table, args.jobs, args.build_timeout)

        stimulus = work / "stimulus.txt"
        observed_path = work / "observed.txt"
        order = write_stimulus(expander, stimulus)
        observed_path.unlink(missing_ok=True)
        run_started = time.monotonic()
        try:
            result = subprocess.run([str(binary), str(stimulus), str(observed_path)], capture_output=True, text=True,
                                    timeout=args.run_timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation timed out after {args.run_timeout} s") from None
        run_seconds = time.monotonic() - run_started
        if result.returncode:
            raise CheckError(f"simulation failed (exit {result.returncode}): {(result.stderr or result.stdout).strip()[-400:]}")
        observed = observed_path.read_text().strip() if observed_path.exists() else ""
        if len(observed) != len(order) or set(observed) - {"0", "1"}:
            raise CheckError(f"simulation wrote {len(observed)} strobe values, expected {len(order)}")

        period = int(round(args.clock_period * 1000))
        budget = int(round(args.port_budget * 1000))
        rows, failures = report(protocol, expander, observed, order, lines, period, budget)
    except CheckError as error:
        print(f"scan_sim: ERROR {error}", file=sys.stderr)
        return 2

    print(f"scan_sim: {args.stil} on {args.top_netlist} and {args.tile_netlist}")
    print(f"scan_sim: {expander.vectors} vectors, {len(expander.drives)} drive events, {len(expander.strobes)} strobes, "
          f"build {build_seconds:.0f} s, run {run_seconds:.0f} s, total {time.monotonic() - started:.0f} s")
    print(f"{'chain':<10} {'scan_in':<12} {'scan_out':<13} {'clock':<10} {'length':>6} {'inv':>3} "
          f"{'STIL':>6} {'miss':>5} {'model':>6} {'miss':>5} {'timing':>6}  result")
    for chain, stil_total, stil_miss, model_total, model_miss, faults, passed in rows:
        print(f"{chain.name:<10} {chain.scan_in:<12} {chain.scan_out:<13} {chain.clock:<10} {chain.length:>6} "
              f"{chain.inversion:>3} {stil_total:>6} {stil_miss:>5} {model_total:>6} {model_miss:>5} {faults:>6}  "
              f"{'pass' if passed else 'FAIL'}")
    for line in lines:
        print(f"scan_sim: {line}")
    shift_periods = ", ".join(f"{value / 1000:g}" for value in sorted(expander.shift_periods)) or "no"
    rate_ok = expander.shift_periods == {period}
    print(f"scan_sim: shift vectors of {shift_periods} ns against the {period / 1000:g} ns scan clock: "
          f"{'pass' if rate_ok else 'FAIL'}")
    print(f"scan_sim: {len(rows) - failures} of {len(rows)} chains pass")
    return 1 if failures or not rate_ok else 0


if __name__ == "__main__":
    sys.exit(main())
