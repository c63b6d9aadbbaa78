#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift a pattern through every scan chain
# ============================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_MODELS = PLATFORM / "verilog/stdcell"
TECH_LEF = PLATFORM / "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [PLATFORM / f"lef/fakeram_256x{bits}.lef" for bits in (64, 128)]
MACRO_MODELS = [Path("tb/models/fakeram_256x64.sv"), Path("tb/models/fakeram_256x128.sv")]
FLAVOURS = ("R", "L", "SL")

LEVELS = ("filter_lane", "rebin", "row_filter")
PARTITIONS = ("filter_lane", "rebin")

# Netlists in the order they are preferred: the flow writes Verilog only at
# the final stage, so earlier stages are read from their DEF.
STAGES = ("6_final.v", "6_final.def", "5_eco.def", "5_route.def", "5_1_grt.def", "4_cts.def", "3_place.def")

SHIFT_PERIOD_NS = 10
CLOCK_PORTS = re.compile(r"^(clk|reg_clk)$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files, by master."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {})
            elif words[0] == "PIN" and master is not None:
                pin = words[1]
                master[pin] = "inout"
            elif words[0] == "DIRECTION" and master is not None and pin is not None:
                master[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def bus_ranges(pins):
    """Highest and lowest index of each bus pin of a master."""
    ranges = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            name, index = match.group(1), int(match.group(2))
            high, low = ranges.get(name, (index, index))
            ranges[name] = (max(high, index), min(low, index))
    return ranges


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


class Netlist:
    """One flat module: ports, widths, instances and their pin connections."""

    def __init__(self, path, label=None):
        self.path = Path(path)
        self.label = label or self.path
        self.text = self.path.read_text()
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.tokens = []
        self._tokenize()
        self._parse()
        self.tokens = None

    def _tokenize(self):
        position = 0
        text = self.text
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"{self.label}:{line}: unparsed text {text[position:position + 40]!r}")
            if match.lastgroup != "space":
                value = match.group()
                if match.lastgroup == "escaped":
                    value = "\\" + value[1:]
                self.tokens.append((match.lastgroup, value, match.start(), match.end()))
            position = match.end()
        self.tokens.append(("end", "", len(text), len(text)))

    def _fail(self, index, what):
        line = self.text.count("\n", 0, self.tokens[index][2]) + 1
        raise CheckError(f"{self.label}:{line}: {what}, found {self.tokens[index][1]!r}")

    def _expect(self, index, value):
        if self.tokens[index][1] != value:
            self._fail(index, f"expected {value!r}")
        return index + 1

    def _range(self, index):
        """[msb:lsb] at index, or None."""
        if self.tokens[index][1] != "[":
            return None, index
        kind_high, high = self.tokens[index + 1][:2]
        kind_low, low = self.tokens[index + 3][:2]
        if kind_high != "number" or kind_low != "number" or self.tokens[index + 2][1] != ":":
            self._fail(index, "expected a range")
        index = self._expect(index + 4, "]")
        return (int(high), int(low)), index

    def bits_of(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def _expression(self, index):
        """Bits of a connection, most significant first, and the index after it."""
        kind, value = self.tokens[index][:2]
        if value == "{":
            bits = []
            index += 1
            while True:
                part, index = self._expression(index)
                bits.extend(part)
                if self.tokens[index][1] == ",":
                    index += 1
                    continue
                return bits, self._expect(index, "}")
        if kind == "constant":
            width, digits = value.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            if re.search(r"[xXzZ]", digits):
                self._fail(index, "expected a known constant")
            number = int(digits[1:].replace("_", ""), radix)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))], index + 1
        if kind in ("name", "escaped"):
            if self.tokens[index + 1][1] == "[":
                if self.tokens[index + 2][0] != "number" or self.tokens[index + 3][1] != "]":
                    self._fail(index, "expected a bit select")
                return [f"{value}[{self.tokens[index + 2][1]}]"], index + 4
            return self.bits_of(value), index + 1
        self._fail(index, "expected a net")

    def _parse(self):
        index = self._expect(0, "module")
        self.name = self.tokens[index][1]
        index = self._expect(index + 1, "(")
        while self.tokens[index][1] != ")":
            if self.tokens[index][0] not in ("name", "escaped"):
                self._fail(index, "expected a port name")
            index += 1
            if self.tokens[index][1] == ",":
                index += 1
        index = self._expect(self._expect(index, ")"), ";")

        while True:
            kind, value = self.tokens[index][:2]
            if value == "endmodule":
                index += 1
                break
            if kind == "end":
                self._fail(index, "expected endmodule")
            if value in ("input", "output", "inout", "wire"):
                width, index = self._range(index + 1)
                if self.tokens[index][0] not in ("name", "escaped"):
                    self._fail(index, "expected a name")
                name = self.tokens[index][1]
                if width:
                    self.widths[name] = width
                if value != "wire":
                    self.ports[name] = value
                index = self._expect(index + 1, ";")
            elif value == "assign":
                left, index = self._expression(index + 1)
                index = self._expect(index, "=")
                right, index = self._expression(index)
                if len(left) != len(right):
                    self._fail(index, "assignment of unequal widths")
                self.assigns.extend(zip(left, right))
                index = self._expect(index, ";")
            elif kind in ("name", "escaped") and self.tokens[index + 1][0] in ("name", "escaped"):
                index = self._instance(index)
            else:
                self._fail(index, "unparsed statement")
        if self.tokens[index][0] != "end":
            self._fail(index, "text after endmodule")

    def _instance(self, index):
        master = self.tokens[index][1]
        name = self.tokens[index + 1][1]
        index = self._expect(index + 2, "(")
        pins = {}
        spans = {}
        while self.tokens[index][1] != ")":
            index = self._expect(index, ".")
            pin = self.tokens[index][1]
            index = self._expect(index + 1, "(")
            pin_start = self.tokens[index][2]
            if self.tokens[index][1] == ")":
                bits = []
            else:
                bits, index = self._expression(index)
            spans[pin] = (pin_start, self.tokens[index][2])
            pins[pin] = bits
            index = self._expect(index, ")")
            if self.tokens[index][1] == ",":
                index += 1
        index = self._expect(self._expect(index, ")"), ";")
        if name in self.instances:
            self._fail(index, f"instance {name} twice")
        self.instances[name] = {"master": master, "pins": pins, "spans": spans}
        return index

    def write_tied(self, path, flop):
        """A copy with the scan input of one flop tied low."""
        start, end = self.instances[flop]["spans"]["SI"]
        Path(path).write_text(self.text[:start] + "1'b0" + self.text[end:])


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

class Design:
    """Connectivity of a netlist, with the direction of every pin bit."""

    def __init__(self, netlist, lef_pins):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        self.pin_nets = {}
        for name, instance in netlist.instances.items():
            master = instance["master"]
            if master not in lef_pins:
                raise CheckError(f"{netlist.path}: master {master} of {name} is in no LEF")
            directions = lef_pins[master]
            ranges = bus_ranges(directions)
            nets = {}
            for pin, bits in instance["pins"].items():
                if len(bits) == 1 and pin in directions:
                    names = [pin]
                elif pin in ranges:
                    high, low = ranges[pin]
                    if len(bits) != high - low + 1:
                        raise CheckError(f"{netlist.path}: {name}.{pin} has {len(bits)} bits")
                    names = [f"{pin}[{high - i}]" for i in range(len(bits))]
                else:
                    raise CheckError(f"{netlist.path}: {master} has no pin {pin}")
                for pin_bit, net in zip(names, bits):
                    nets[pin_bit] = net
                    if directions[pin_bit] == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pin_nets[name] = nets
        for left, right in netlist.assigns:
            self.loads.setdefault(right, []).append(("=", left))

    def master(self, name):
        return self.netlist.instances[name]["master"]

    def is_scan_flop(self, name):
        return "SI" in self.pin_nets[name] and self.master(name).startswith("SDF")

    def scan_flops(self):
        return [name for name in self.netlist.instances if self.is_scan_flop(name)]

    def successors(self, net):
        """Scan inputs and ports behind a net, through buffers and inverters,
        each with the inversions on the way."""
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inversions))
            for name, pin in self.loads.get(net, []):
                if name == "=":
                    frontier.append((pin, inversions))
                    continue
                master = self.master(name)
                if pin == "SI" and self.is_scan_flop(name):
                    found.append(("flop", name, inversions))
                elif re.match(r"scan_in\[\d+\]$", pin) and master in PARTITIONS:
                    found.append(("partition", (name, pin), inversions))
                elif re.match(r"(BUF|HB)", master) and pin == "A":
                    frontier.append((self.pin_nets[name]["Y"], inversions))
                elif re.match(r"(INV|CKINV)", master) and pin == "A":
                    frontier.append((self.pin_nets[name]["Y"], inversions + 1))
        return found

    def trace(self, index, partition_chains):
        """Flops of chain index in order, its length and whether it inverts."""
        net = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if net not in self.loads and net not in self.drivers:
            raise CheckError(f"chain {index}: no port {net}")
        order = []
        length = 0
        inversions = 0
        visited = set()
        while True:
            found = [item for item in self.successors(net) if not (item[0] == "port" and item[1] == net)]
            if len(found) != 1:
                what = "no scan input" if not found else ", ".join(str(item[1]) for item in found[:4])
                raise CheckError(f"chain {index}: after {order[-1] if order else net} the chain reaches {what}")
            kind, item, links = found[0]
            inversions += links
            if kind == "port":
                if item != end:
                    raise CheckError(f"chain {index} ends at {item}, not {end}")
                break
            if item in visited:
                raise CheckError(f"chain {index} passes {item} twice")
            visited.add(item)
            if kind == "flop":
                order.append(item)
                length += 1
                pins = self.pin_nets[item]
                if "QN" in pins:
                    inversions += 1
                    net = pins["QN"]
                else:
                    net = pins["Q"]
            else:
                name, pin = item
                chain = int(re.search(r"\d+", pin).group())
                inner = partition_chains[self.master(name)][chain]
                order.append(f"{name}:{chain}")
                length += inner["length"]
                inversions += inner["inversions"]
                net = self.pin_nets[name][f"scan_out[{chain}]"]
        if length == 0:
            raise CheckError(f"chain {index} holds no flop")
        return {"length": length, "inversions": inversions % 2, "order": order}


# ----------------------------------------------------------------------------
# Netlists of a level
# ----------------------------------------------------------------------------

def latest_netlist(build, level):
    for stage in STAGES:
        path = build / level / stage
        if path.exists():
            return path
    raise CheckError(f"{level}: no netlist in {build / level} ({', '.join(STAGES)})")


def netlist_from_def(def_path, level, work, build):
    """Verilog of a DEF, written by OpenROAD."""
    out = work / (def_path.stem + ".v")
    if out.exists() and out.stat().st_mtime > def_path.stat().st_mtime:
        return out
    lefs = [TECH_LEF, *CELL_LEFS, *MACRO_LEFS]
    if level == "row_filter":
        lefs += [build / partition / f"{partition}.lef" for partition in PARTITIONS]
    script = work / "write_netlist.tcl"
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {def_path.resolve()}",
              "foreach inst [[ord::get_db_block] getInsts] {",
              "    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {",
              "        odb::dbInst_destroy $inst",
              "    }",
              "}",
              f"write_verilog {out.resolve()}.new"]
    script.write_text("\n".join(lines) + "\n")
    log = work / "write_netlist.log"
    with open(log, "w") as handle:
        status = subprocess.run([os.environ.get("OPENROAD_EXE", "openroad"), "-no_init", "-exit", "-threads", "1",
                                 str(script)], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not Path(f"{out}.new").exists():
        raise CheckError(f"{level}: no netlist written from {def_path} (see {log})")
    os.replace(f"{out}.new", out)
    return out


def lef_pins_of(build, level):
    lefs = [*CELL_LEFS, *MACRO_LEFS]
    if level == "row_filter":
        for partition in PARTITIONS:
            lef = build / partition / f"{partition}.lef"
            if not lef.exists():
                raise CheckError(f"row_filter: no abstract {lef}")
            lefs.append(lef)
    return read_lef_pins(lefs)


# ----------------------------------------------------------------------------
# Cell models and bench
# ----------------------------------------------------------------------------

def cell_models(work):
    """The kit's models, which are written for the RVT cells, once for each
    threshold flavour."""
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*.v"))
    if not sources:
        raise CheckError(f"no cell models in {CELL_MODELS}")
    text = "".join(source.read_text() for source in sources)
    models = []
    for flavour in FLAVOURS:
        path = work / f"cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        models.append(path)
    return models


def write_bench(path, netlist, chains, cycles, seed):
    count = len(chains)
    connections = []
    for name, direction in netlist.ports.items():
        if name == "scan_in":
            connections.append(f"    .{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f"    .{name}(scan_out)")
        elif name == "scan_en":
            connections.append(f"    .{name}(1'b1)")
        elif CLOCK_PORTS.match(name):
            connections.append(f"    .{name}(clk)")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    lengths = ", ".join(f"32'd{chains[i]['length']}" for i in reversed(range(count)))
    inversions = "".join(str(chains[i]["inversions"]) for i in reversed(range(count)))
    ports = ",\n".join(connections)
    path.write_text(f"""\
// ============================================================================
// {path.name} : scan shift bench of {netlist.name}
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam logic [32*CHAINS-1:0] LENGTH = {{{lengths}}};
  localparam logic [CHAINS-1:0]    INVERT = {count}'b{inversions};

  logic clk = 1'b0;
  always #{SHIFT_PERIOD_NS / 2} clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  {netlist.name} dut (
{ports}
  );

  bit          sent [CHAINS][CYCLES];
  int unsigned pattern [CHAINS];
  int          compared [CHAINS];
  int          mismatched [CHAINS];
  int          first_mismatch [CHAINS];

  bit          trace;

  // Each bit is sent after a falling edge and the output is read before the
  // next one, so a bit sent in cycle t leaves the chain in cycle t + LENGTH.
  initial begin
    trace = $test$plusargs("trace");
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h9e3779b9 * (chain + 1) + {seed};
      first_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[32*chain +: 32]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[32*chain +: 32]] ^ INVERT[chain])) begin
            mismatched[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
        pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
        pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
        sent[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
      if (trace)
        $display("TRACE %0d in %b out %b", cycle, scan_in, scan_out);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d length %0d inverted %0d compared %0d mismatched %0d first %0d",
               chain, LENGTH[32*chain +: 32], INVERT[chain], compared[chain], mismatched[chain], first_mismatch[chain]);
    $display("SHIFT DONE cycles %0d", CYCLES);
    $finish;
  end

endmodule
""")


def cut_flop(chains, cut):
    """The flop whose scan input --cut-link ties low."""
    try:
        chain, position = (int(value) for value in cut.split(":"))
    except ValueError:
        raise CheckError(f"--cut-link {cut}: expected CHAIN:FLOP")
    if chain not in chains:
        raise CheckError(f"--cut-link {cut}: no chain {chain}")
    flops = [name for name in chains[chain]["order"] if ":" not in name]
    if not 1 <= position <= len(flops):
        raise CheckError(f"--cut-link {cut}: chain {chain} has {len(flops)} flops of its own")
    return flops[position - 1]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(work, sources, template, trace):
    file_list = work / "files.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = template.format(files=file_list, top="scan_shift_tb", plusargs="+trace" if trace else "")
    log = work / "shift.log"
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or "SHIFT DONE" not in text:
        raise CheckError(f"the shift simulation did not finish (see {log})")
    results = {}
    for match in re.finditer(r"CHAIN (\d+) length (\d+) inverted (\d) compared (\d+) mismatched (\d+) first (-?\d+)", text):
        chain, length, inverted, compared, mismatched, first = (int(value) for value in match.groups())
        results[chain] = {"length": length, "compared": compared, "mismatched": mismatched, "first": first}
    return results


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def load_level(build, level, work, partition_chains, netlist_path=None):
    """Netlist, connectivity and traced chains of a level."""
    work.mkdir(parents=True, exist_ok=True)
    source = Path(netlist_path) if netlist_path else latest_netlist(build, level)
    if not source.exists():
        raise CheckError(f"{level}: no netlist {source}")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(source.stat().st_mtime))

    # The flow may rewrite the netlist while the check runs, so a copy is read.
    if source.suffix == ".def":
        verilog = netlist_from_def(source, level, work, build)
    else:
        verilog = work / "netlist.v"
        shutil.copyfile(source, verilog)

    lef_pins = lef_pins_of(build, level)
    netlist = Netlist(verilog, verilog if source.suffix == ".def" else source)
    if netlist.name != level:
        raise CheckError(f"{verilog} holds module {netlist.name}, not {level}")
    if "scan_in" not in netlist.widths:
        raise CheckError(f"{level}: no scan_in bus in {verilog}")
    design = Design(netlist, lef_pins)
    high, low = netlist.widths["scan_in"]
    chains = {index: design.trace(index, partition_chains) for index in range(low, high + 1)}

    stitched = {name for chain in chains.values() for name in chain["order"]}
    loose = [name for name in design.scan_flops() if name not in stitched]
    if loose:
        raise CheckError(f"{level}: {len(loose)} scan flops on no chain, such as {loose[0]}")
    plain = [name for name in netlist.instances if re.match(r"(DFF|DHL|DLL)", design.master(name))]
    return {"source": f"{source} ({stamp})", "netlist": netlist, "chains": chains, "work": work,
            "plain": len(plain), "scan": len(design.scan_flops())}


def check_level(args, level, loaded):
    started = time.time()
    info = loaded[level]
    netlist, chains, work = info["netlist"], info["chains"], info["work"]

    simulated = netlist.path
    tied = cut_flop(chains, args.cut_link) if args.cut_link else None
    if tied:
        simulated = work / "cut_netlist.v"
        netlist.write_tied(simulated, tied)
    sources = [*cell_models(work), *MACRO_MODELS, simulated]
    if level == "row_filter":
        sources += [loaded[partition]["netlist"].path for partition in PARTITIONS]

    bench = work / "scan_shift_tb.sv"
    cycles = 2 * max(chain["length"] for chain in chains.values()) + 8
    write_bench(bench, netlist, chains, cycles, args.seed)
    sources.append(bench)
    results = simulate(work, sources, args.simulator, args.trace)

    failed = False
    rows = []
    for index, chain in chains.items():
        result = results.get(index)
        if result is None:
            status = "FAIL (no result)"
        elif result["compared"] < chain["length"] or result["mismatched"]:
            status = f"FAIL ({result['mismatched']} of {result['compared']} bits wrong, first in cycle {result['first']})"
        else:
            status = "PASS"
        failed |= status != "PASS"
        parts = ", ".join(name for name in chain["order"] if ":" in name)
        rows.append((index, chain["length"], chain["inversions"], parts or "-", status))

    print(f"{level}: {info['source']}, {info['scan']} scan flops, {info['plain']} flops without scan")
    if level == "row_filter":
        print(f"{level}: with the partitions' netlists, " + ", ".join(loaded[partition]["source"] for partition in PARTITIONS))
    if tied:
        print(f"{level}: scan input of {tied} tied low in the simulated copy")
    print(f"  {'chain':>5}  {'length':>6}  {'inverts':>7}  {'through':<10}  result")
    for index, length, inverts, parts, status in rows:
        print(f"  {index:>5}  {length:>6}  {inverts:>7}  {parts:<10}  {status}")
    lengths = [row[1] for row in rows]
    passed = sum(row[4] == "PASS" for row in rows)
    summary = (f"{level}: {'FAIL' if failed else 'PASS'} {passed} of {len(rows)} chains, lengths {min(lengths)} "
               f"to {max(lengths)}, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns, {time.time() - started:.0f} s")
    return not failed, summary


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of each level.")
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help=f"one of {', '.join(LEVELS)}; all by default")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--netlist", help="netlist or DEF in place of the latest of a single level")
    parser.add_argument("--cut-link", metavar="CHAIN:FLOP",
                        help="tie the scan input of the FLOP-th flop of CHAIN low in the simulated copy")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted patterns")
    parser.add_argument("--trace", action="store_true", help="print the scan ports in every cycle")
    args = parser.parse_args()
    args.levels = args.levels or list(LEVELS)
    for level in args.levels:
        if level not in LEVELS:
            parser.error(f"no level {level}")
    if args.netlist and len(args.levels) != 1:
        parser.error("--netlist needs a single level")

    build = Path(args.build)
    loaded = {}
    errors = {}

    def load(level):
        if level in errors:
            raise CheckError(errors[level])
        if level not in loaded:
            try:
                inner = {}
                if level == "row_filter":
                    inner = {partition: load(partition)["chains"] for partition in PARTITIONS}
                netlist_path = args.netlist if args.levels == [level] else None
                loaded[level] = load_level(build, level, Path(args.work) / level, inner, netlist_path)
            except CheckError as error:
                errors[level] = str(error)
                raise
        return loaded[level]

    summaries = []
    passed = 0
    for level in args.levels:
        try:
            load(level)
            ok, summary = check_level(args, level, loaded)
        except CheckError as error:
            ok, summary = False, f"{level}: FAIL {error}"
        passed += ok
        summaries.append(summary)

    for summary in summaries:
        print(f"SCAN {summary}")
    verdict = "PASS" if passed == len(args.levels) else "FAIL"
    print(f"SCAN {verdict} {passed} of {len(args.levels)} levels")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
