# Helpers shared by the project's own check scripts
import os
import re
import subprocess
import sys


class CheckError(Exception):
    """An input that a check needs is missing or unreadable."""


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    """Yields (cell name, cell body tokens) for each cell group of a Liberty file."""
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = LIBERTY_TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        if tokens[index] == 'cell' and index + 3 < len(tokens) and tokens[index + 1] == '(':
            name = tokens[index + 2].strip('"')
            start = tokens.index('{', index)
            depth = 0
            end = start
            while end < len(tokens):
                if tokens[end] == '{':
                    depth += 1
                elif tokens[end] == '}':
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            yield name, tokens[start + 1:end]
            index = end + 1
        else:
            index += 1


def parse_group(tokens):
    """Turns a token list into nested (kind, argument, attributes, children) tuples."""
    attributes = {}
    children = []
    index = 0
    while index < len(tokens):
        name = tokens[index]
        follow = tokens[index + 1] if index + 1 < len(tokens) else ''
        if follow == ':':
            value = tokens[index + 2].strip('"')
            attributes[name] = value
            index += 3
            if index < len(tokens) and tokens[index] == ';':
                index += 1
        elif follow == '(':
            close = tokens.index(')', index)
            argument = ' '.join(t.strip('"') for t in tokens[index + 2:close] if t != ',')
            index = close + 1
            if index < len(tokens) and tokens[index] == '{':
                depth = 0
                end = index
                while end < len(tokens):
                    if tokens[end] == '{':
                        depth += 1
                    elif tokens[end] == '}':
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                children.append((name, argument, *parse_group(tokens[index + 1:end])))
                index = end + 1
            elif index < len(tokens) and tokens[index] == ';':
                index += 1
        else:
            index += 1
    return attributes, children


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.is_flop = False
        self.is_latch = False
        self.is_clock_gate = False
        self.pins = {}
        self.pin_attributes = {}
        self.functions = {}
        self.scan_in = None
        self.scan_enable = None
        self.clock_pin = None
        self.clock_pins = []
        self.clock_gate_clock = None

    @property
    def inputs(self):
        return [p for p, d in self.pins.items() if d == 'input']

    @property
    def outputs(self):
        return [p for p, d in self.pins.items() if d == 'output']

    @property
    def is_buffer(self):
        return self._single_input_function() in ('buffer',)

    @property
    def is_inverter(self):
        return self._single_input_function() in ('inverter',)

    def _single_input_function(self):
        if self.is_flop or self.is_latch or self.is_clock_gate:
            return None
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = self.inputs[0]
        function = self.functions.get(self.outputs[0], '').replace(' ', '')
        if function in (source, '(' + source + ')'):
            return 'buffer'
        if function in ('!' + source, source + "'", '(!' + source + ')', '!(' + source + ')'):
            return 'inverter'
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f'Liberty file {path} not found')
        with open(path, errors='replace') as handle:
            text = handle.read()
        for name, tokens in liberty_groups(text):
            attributes, children = parse_group(tokens)
            cell = Cell(name)
            cell.area = float(attributes.get('area', 0) or 0)
            cell.is_clock_gate = 'clock_gating_integrated_cell' in attributes
            for kind, argument, child_attributes, grandchildren in children:
                if kind == 'ff':
                    cell.is_flop = True
                elif kind == 'latch':
                    cell.is_latch = True
                elif kind in ('pin', 'bus'):
                    _add_pin(cell, kind, argument, child_attributes, grandchildren)
                elif kind == 'test_cell':
                    for pin_kind, pin_name, pin_attributes, _ in grandchildren:
                        if pin_kind != 'pin':
                            continue
                        signal = pin_attributes.get('signal_type', '')
                        if signal == 'test_scan_in':
                            cell.scan_in = pin_name
                        elif signal == 'test_scan_enable':
                            cell.scan_enable = pin_name
            if cell.is_clock_gate:
                for pin, pin_attributes in cell.pin_attributes.items():
                    if pin_attributes.get('clock_gate_clock_pin') == 'true':
                        cell.clock_gate_clock = pin
            cell.clock_pins = [pin for pin, pin_attributes in cell.pin_attributes.items()
                               if pin_attributes.get('clock') == 'true']
            if cell.is_flop and cell.clock_pins:
                cell.clock_pin = cell.clock_pins[0]
            cells[name] = cell
    return cells


def _add_pin(cell, kind, argument, attributes, children):
    direction = attributes.get('direction', '')
    if kind == 'bus':
        for pin_kind, pin_name, pin_attributes, _ in children:
            if pin_kind == 'pin':
                cell.pins[pin_name] = pin_attributes.get('direction', direction)
        cell.pins.setdefault(argument, direction)
        return
    for name in argument.split():
        cell.pins[name] = direction
        cell.pin_attributes[name] = attributes
        if 'function' in attributes:
            cell.functions[name] = attributes['function']


# Flow settings

def flow_settings(config, names, results=None):
    """Reads variables as the flow sees them, platform defaults included.

    With the results folder of a run (WORK/results/PLATFORM/DESIGN/VARIANT),
    the settings are read for that run's work folder and variant.
    """
    if not os.path.isfile(config):
        raise CheckError(f'flow configuration {config} not found')
    flow_home = os.environ.get('FLOW_HOME')
    if not flow_home or not os.path.isfile(os.path.join(flow_home, 'Makefile')):
        raise CheckError('FLOW_HOME does not point at the flow scripts')
    command = ['make', '--no-print-directory', '-C', flow_home,
               'DESIGN_CONFIG=' + os.path.abspath(config)]
    if results and os.sep + 'results' + os.sep in os.path.abspath(results):
        results = os.path.abspath(results)
        command += ['WORK_HOME=' + os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(results)))),
                    'FLOW_VARIANT=' + os.path.basename(results)]
    command += ['print-' + name for name in names]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if result.returncode != 0:
        raise CheckError('reading the flow settings failed: ' + result.stderr.strip()[-400:])
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(': ')
        if name in names:
            settings[name] = value.strip()
    missing = [n for n in names if n not in settings]
    if missing:
        raise CheckError('flow settings not printed: ' + ' '.join(missing))
    return settings


# Database

_keep_alive = []


def load_design(database=None, verilog=None, top=None, lefs=(), liberty=()):
    """Loads a placed database, or links a netlist over the given LEF files."""
    import openroad
    tech = openroad.Tech()
    if database:
        if not os.path.isfile(database):
            raise CheckError(f'database {database} not found')
        design = openroad.Design(tech)
        design.readDb(database)
    else:
        if not verilog or not os.path.isfile(verilog):
            raise CheckError(f'netlist {verilog} not found')
        for lef in lefs:
            if not os.path.isfile(lef):
                raise CheckError(f'LEF file {lef} not found')
            tech.readLef(lef)
        for path in liberty:
            tech.readLiberty(path)
        design = openroad.Design(tech)
        design.readVerilog(verilog)
        design.link(top or verilog_top(verilog))
    block = design.getBlock()
    if block is None:
        raise CheckError('no block in the design')
    # The Tech object owns the database, so it must outlive the block
    _keep_alive.append((tech, design))
    return design, block


def verilog_top(path):
    """The module that no other module of the file instantiates."""
    modules = verilog_modules(path)
    used = {kind for instances in modules.values() for kind in instances}
    tops = [m for m in modules if m not in used]
    if len(tops) != 1:
        raise CheckError(f'cannot tell the top module of {path}: {tops}')
    return tops[0]


def verilog_modules(path):
    """Maps each module of a structural netlist to its instance counts by cell or module."""
    if not os.path.isfile(path):
        raise CheckError(f'netlist {path} not found')
    with open(path, errors='replace') as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*|/\*.*?\*/|\(\*.*?\*\)', ' ', text, flags=re.S)
    modules = {}
    for name, body in re.findall(r'\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b', text, flags=re.S):
        instances = {}
        for statement in body.split(';')[1:]:
            words = statement.split()
            if len(words) >= 2 and '(' in statement and words[0] not in ('assign', 'wire', 'input', 'output', 'inout', 'reg'):
                instances[words[0]] = instances.get(words[0], 0) + 1
        modules[name] = instances
    return modules


def is_supply(net):
    return net is not None and net.getSigType() in ('POWER', 'GROUND')


def driver(net):
    """The driving instance pin or port of a net, or None."""
    for iterm in net.getITerms():
        if iterm.getIoType() == 'OUTPUT':
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ('INPUT', 'INOUT'):
            return bterm
    return None


def is_bterm(term):
    import odb
    return isinstance(term, odb.dbBTerm)


def trace_to_source(iterm, cells, through_clock_gates=False):
    """Walks back from an input pin through buffers and inverters.

    Returns (source, inversions), where the source is the first driver that is
    neither a buffer nor an inverter (a port, a clock gate output, another cell),
    or None for an undriven net.
    """
    inversions = 0
    net = iterm.getNet()
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        source = driver(net)
        if source is None or is_bterm(source):
            return source, inversions
        cell = cells.get(source.getInst().getMaster().getName())
        if cell is None:
            return source, inversions
        if cell.is_buffer or cell.is_inverter:
            inversions += cell.is_inverter
            net = source.getInst().findITerm(cell.inputs[0]).getNet()
            continue
        if through_clock_gates and cell.is_clock_gate and cell.clock_gate_clock:
            net = source.getInst().findITerm(cell.clock_gate_clock).getNet()
            continue
        return source, inversions
    return None, inversions


def sinks_through_buffers(net, cells):
    """Instance pins and ports that a net reaches through buffers and inverters.

    Returns a list of (sink, inversions) with buffers and inverters left out.
    """
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == 'OUTPUT':
                found.append((bterm, inversions))
        for iterm in current.getITerms():
            if iterm.isOutputSignal() or iterm.getIoType() != 'INPUT':
                continue
            cell = cells.get(iterm.getInst().getMaster().getName())
            if cell is not None and (cell.is_buffer or cell.is_inverter):
                output = iterm.getInst().findITerm(cell.outputs[0])
                pending.append((output.getNet(), inversions + cell.is_inverter))
            else:
                found.append((iterm, inversions))
    return found


def hierarchy_prefix(name):
    """The instance path above a leaf name, split at dots or slashes outside brackets."""
    depth = 0
    cut = -1
    for position, character in enumerate(name):
        if character == '[':
            depth += 1
        elif character == ']':
            depth -= 1
        elif character in './' and depth == 0:
            cut = position
    return name[:cut] if cut > 0 else '(top)'


def fail_on_error(function):
    """Runs a check's main function, so that a missing input fails it rather than crashing."""
    try:
        status = function()
    except CheckError as error:
        print(f'FAIL inputs: {error}')
        status = 2
    sys.stdout.flush()
    sys.exit(status)


# Netlist text

def netlist_cell_counts(path, known_cells):
    """Counts leaf cells of a structural netlist, flattening its module hierarchy."""
    modules = verilog_modules(path)
    top = verilog_top(path)
    counts = {}

    def add(module, factor, depth):
        if depth > 64:
            raise CheckError(f'module hierarchy of {path} too deep')
        for kind, number in modules[module].items():
            if kind in modules:
                add(kind, factor * number, depth + 1)
            elif kind in known_cells:
                counts[kind] = counts.get(kind, 0) + factor * number
            else:
                raise CheckError(f'cell {kind} of {path} is in no Liberty file')
    add(top, 1, 0)
    return counts


# Scan chains

def is_scan_data(term, cells):
    if is_bterm(term):
        return False
    cell = cells.get(term.getInst().getMaster().getName())
    return cell is not None and cell.scan_in is not None and cell.scan_in == term.getMTerm().getName()


def trace_chain(block, cells, number):
    """Follows scan_in[n] through scan data pins and flop outputs to scan_out[n].

    Returns the flops in shift order and the number of inversions on the way.
    """
    start = block.findBTerm(f'scan_in[{number}]')
    end_name = f'scan_out[{number}]'
    if start is None or block.findBTerm(end_name) is None:
        raise CheckError(f'no port scan_in[{number}] or {end_name}')
    chain = []
    inversions = 0
    seen = set()
    nets = [(start.getNet(), 0)]
    while True:
        successors = []
        for net, inverted in nets:
            if net is None:
                continue
            for sink, count in sinks_through_buffers(net, cells):
                if is_bterm(sink) and sink.getName().startswith('scan_out') or is_scan_data(sink, cells):
                    successors.append((sink, inverted + count))
        if len(successors) != 1:
            where = name(chain[-1]) if chain else f'scan_in[{number}]'
            what = 'nothing' if not successors else ', '.join(term_name(s) for s, _ in successors[:3])
            raise CheckError(f'after {where} the chain reaches {what}')
        sink, count = successors[0]
        inversions += count
        if is_bterm(sink):
            if sink.getName() != end_name:
                raise CheckError(f'chain {number} ends at {sink.getName()}')
            return chain, inversions
        inst = sink.getInst()
        if inst.getId() in seen:
            raise CheckError(f'chain {number} loops at {name(inst)}')
        seen.add(inst.getId())
        chain.append(inst)
        cell = cells[inst.getMaster().getName()]
        nets = []
        for iterm in inst.getITerms():
            if iterm.getIoType() == 'OUTPUT' and iterm.getNet() is not None:
                function = cell.functions.get(iterm.getMTerm().getName(), '').replace(' ', '')
                nets.append((iterm.getNet(), 1 if function in ('IQN', '!IQ') else 0))


def term_name(term):
    if is_bterm(term):
        return term.getName()
    return f'{name(term.getInst())}/{term.getMTerm().getName()}'


def name(item):
    """An object's name as written in the netlist, without the database's escapes."""
    return item.getName().replace('\\', '')


# Simulation helpers

def ports(block):
    """Top ports as (name, direction, msb, lsb), with bus bits gathered; lsb is None for scalars."""
    buses = {}
    order = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ('POWER', 'GROUND'):
            continue
        match = re.fullmatch(r'(.+)\[(\d+)\]', bterm.getName())
        base, index = (match.group(1), int(match.group(2))) if match else (bterm.getName(), None)
        if base not in buses:
            buses[base] = [bterm.getIoType().lower(), []]
            order.append(base)
        if index is not None:
            buses[base][1].append(index)
    result = []
    for base in order:
        direction, indices = buses[base]
        if indices:
            result.append((base, direction, max(indices), min(indices)))
        else:
            result.append((base, direction, None, None))
    return result


def declaration(port):
    name, direction, msb, lsb = port
    kind = 'logic' if direction == 'input' else 'wire'
    return f'{kind} {"" if msb is None else f"[{msb}:{lsb}] "}{name};'


def cell_models(liberty, folder):
    """Writes Verilog models of the standard cells from their Liberty functions.

    Yosys leaves the clock gates out, since their function is a state table,
    so they are written here.
    """
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, 'cells.v')
    environment = dict(os.environ, TMPDIR=os.environ.get('TMPDIR', '/tmp'))
    script = f'read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {path}'
    result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True, timeout=600, env=environment)
    if result.returncode != 0 or not os.path.isfile(path):
        raise CheckError('yosys could not write cell models: ' + result.stderr.strip()[-400:])
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'\nmodule (sg13g2_s?lgcp_1)\(.*?\nendmodule\n', '\n', text, flags=re.S)
    text += CLOCK_GATE_MODELS
    with open(path, 'w') as handle:
        handle.write(_ports_traced_only(text))
    return path


def _ports_traced_only(text):
    """Stops Verilator tracing inside each cell model after its ports.

    A power reader matches a dump by instance pins, so only the ports are of use.
    """
    lines = []
    ports = set()
    stopped = False
    for line in text.splitlines():
        header = re.match(r'module\s+\w+\s*\(([^)]*)\)', line)
        if header:
            ports = {p.strip() for p in header.group(1).split(',')}
            stopped = False
        declaration = re.match(r'\s*(?:wire|reg)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;', line)
        if declaration and declaration.group(1) not in ports and not stopped:
            lines.append('  /*verilator tracing_off*/')
            stopped = True
        lines.append(line)
        if header:
            lines.append('  /*verilator tracing_on*/')
    return '\n'.join(lines) + '\n'


CLOCK_GATE_MODELS = '''
module sg13g2_slgcp_1(CLK, GATE, SCE, GCLK);
  input CLK, GATE, SCE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_lgcp_1(CLK, GATE, GCLK);
  input CLK, GATE;
  output GCLK;
  reg enable;
  always @*
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
'''


def sram_models(lefs):
    """The kit's Verilog models of the SRAM macros that the flow's LEF files name."""
    models = []
    for lef in lefs:
        folder = os.path.dirname(os.path.dirname(lef))
        model = os.path.join(folder, 'verilog', os.path.basename(lef)[:-4] + '.v')
        if os.path.basename(lef).startswith('RM_IHPSG13'):
            if not os.path.isfile(model):
                raise CheckError(f'no Verilog model {model}')
            models.append(model)
            core = os.path.join(folder, 'verilog', 'RM_IHPSG13_1P_core_behavioral_bm_bist.v')
            if core not in models and os.path.isfile(core):
                models.append(core)
    return models


def simulation_netlist(path, work):
    """A copy of a netlist that simulators accept: an instance may not share a net's name.

    The flow names tie cells after the nets they drive, so such instances get a suffix.
    Only instance names change, and no simulation result depends on them.
    """
    with open(path, errors='replace') as handle:
        lines = handle.readlines()
    nets = set()
    for line in lines:
        match = re.match(r'\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;', line)
        if match:
            nets.add(match.group(1))
    renamed = 0
    for index, line in enumerate(lines):
        match = re.match(r'(\s*)(\w+)\s+(\\\S+|\w+)(\s*\()', line)
        if match and match.group(2) not in ('module', 'assign', 'wire') and match.group(3) in nets:
            instance = match.group(3)
            new_name = instance + '_cell ' if instance.startswith('\\') else instance + '_cell'
            lines[index] = match.group(1) + match.group(2) + ' ' + new_name + line[match.end(3):]
            renamed += 1
    copy = os.path.join(work, os.path.basename(path))
    with open(copy, 'w') as handle:
        handle.writelines(lines)
    return copy


def extract_wires(design, block, rules, factor=None, corners=None):
    """Extracts the routed wires and annotates them on the timer.

    extract_parasitics alone fills the extraction database but leaves the
    timer without wires, so the parasitics go out as SPEF and are read back.
    Fails when, after that, the design's clock nets still carry no wire.
    With corners, a list of (corner, capacitance factor), the one extraction
    is read into each corner at its own factor.
    """
    import tempfile
    if not any(net.getWire() is not None for net in block.getNets()):
        raise CheckError('the database is not routed (use --estimate for a placed database)')
    if not os.path.isfile(rules):
        raise CheckError(f'extraction rules {rules} not found')
    design.evalTclString('define_process_corner -ext_model_index 0 X')
    design.evalTclString(f'extract_parasitics -ext_model_file {{{rules}}}')
    with tempfile.TemporaryDirectory() as folder:
        # Nominal corners first, before adjust_rc scales the extraction (a
        # second call at the same factor does not compound)
        for number, (corner, scale) in enumerate(sorted(corners or [(None, factor)], key=lambda item: item[1] or 1.0)):
            if scale is not None and scale != 1.0:
                # Capacitance alone, as sign-off scales the kit's nominal extraction
                # (its SPEF carry C_UNIT 1.12 or 0.88 PF and R_UNIT 1 OHM)
                design.evalTclString(f'adjust_rc -res_factor 1.0 -cc_factor {scale} -gndc_factor {scale}')
            spef = os.path.join(folder, f'extracted_{number}.spef')
            design.evalTclString(f'write_spef {{{spef}}}')
            if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
                raise CheckError('extraction wrote no parasitics')
            design.evalTclString(f'read_spef {"-corner " + corner + " " if corner else ""}{{{spef}}}')
    require_wires(design, block)


def require_wires(design, block, ports=('clk_core', 'clk_ring')):
    """Fails unless the timer sees wire capacitance on the clock ports' nets and the clock nets, in every corner."""
    nets = [bterm.getNet() for bterm in block.getBTerms() if bterm.getName() in ports and bterm.getNet()]
    nets += [net for net in block.getNets()
             if net.getSigType() == 'CLOCK' and len(net.getITerms()) > 1][:20]
    if not nets:
        raise CheckError('no clock net to read wires on')
    import openroad
    timing = openroad.Timing(design)
    for number, corner in enumerate(timing.getCorners()):
        wire = 0.0
        for net in nets:
            pins = sum(timing.getPortCap(iterm, corner, timing.Max) for iterm in net.getITerms() if iterm.isInputSignal())
            wire += timing.getNetCap(net, corner, timing.Max) - pins
        if wire <= 1e-18:
            raise CheckError(f'the timer sees no wire on {len(nets)} clock nets in corner {number + 1}: '
                             f'parasitics not annotated')


# Two databases side by side

def read_database(path):
    """Reads a database into its own database object, so that a session can hold two."""
    import odb
    if not os.path.isfile(path):
        raise CheckError(f'database {path} not found')
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f'no block in {path}')
    _keep_alive.append(database)
    return chip.getBlock()


def microns(block, *values):
    units = block.getDbUnitsPerMicron()
    return ', '.join(f'{value / units:.3f}' for value in values)


def signal_pins(master):
    """Input and output pins of a master, supplies left out."""
    inputs = []
    outputs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ('POWER', 'GROUND'):
            continue
        if mterm.getIoType() == 'INPUT':
            inputs.append(mterm.getName())
        elif mterm.getIoType() == 'OUTPUT':
            outputs.append(mterm.getName())
    return inputs, outputs


def clock_pin_iterms(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == 'INPUT' and iterm.getMTerm().getSigType() == 'CLOCK']


def clock_nets(block):
    """Names of the nets of the clock trees.

    These are the nets marked CLOCK, the nets that reach a clock pin (of a
    register, clock gate or macro) through repeaters and clock gates, and
    the nets that a repeater on a clock net drives. A repeater is a cell with
    one input and one output (buffer, inverter, delay cell); the tree's dummy
    loads are repeaters whose output is left open. A tie cell on a clock pin
    (the macros' BIST clocks) gives a constant, not a clock net.
    """
    repeaters = {}

    def repeater(master):
        if master.getName() not in repeaters:
            inputs, outputs = signal_pins(master)
            repeaters[master.getName()] = (inputs[0], outputs[0]) if len(inputs) == 1 and len(outputs) == 1 else None
        return repeaters[master.getName()]

    found = set()
    pending = []

    def add(net):
        if net is not None and net.getName() not in found and not net.isSpecial() and not is_supply(net):
            found.add(net.getName())
            pending.append(net)

    for net in block.getNets():
        if net.getSigType() == 'CLOCK':
            add(net)
    for inst in block.getInsts():
        for iterm in clock_pin_iterms(inst):
            source = driver(iterm.getNet()) if iterm.getNet() is not None else None
            if source is None or is_bterm(source) or signal_pins(source.getInst().getMaster())[0]:
                add(iterm.getNet())

    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pins = repeater(inst.getMaster())
            if iterm.getIoType() == 'OUTPUT':
                sources = clock_pin_iterms(inst)
                if not sources and pins:
                    sources = [inst.findITerm(pins[0])]
                for source in sources:
                    add(source.getNet())
            elif pins and iterm.getMTerm().getName() == pins[0]:
                add(inst.findITerm(pins[1]).getNet())
    return found


def connections(net):
    """A net's instance pins and ports, by name."""
    pins = [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
    pins += [('', bterm.getName()) for bterm in net.getBTerms()]
    return tuple(sorted(pins))


def cell_states(block):
    """Master, location, orientation and connections of every cell but the fillers."""
    states = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == 'CORE_SPACER':
            continue
        pins = tuple(sorted((iterm.getMTerm().getName(), iterm.getNet().getName())
                            for iterm in inst.getITerms() if iterm.getNet() is not None))
        states[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(), pins)
    return states


# Routed wires

def _box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def wire_shapes(net):
    """The routed wire of a net as sorted tuples (segments, vias, patches).

    A segment or patch is (layer, box) with widths and extensions applied,
    a via is (via, x, y). The order in which the wire was written is lost, so
    two encodings of the same paths give the same tuples.
    """
    import odb
    wire = net.getWire()
    if wire is None:
        return ((), (), ())
    segments = []
    vias = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                vias.append((via.getName(), *item.getViaXY()))
            else:
                segments.append((item.getTechLayer().getName(), *_box(item.getBox())))

    # The path iterator skips the router's patches, and SWIG returns no
    # values from the decoder's getRect, so the offsets are read from the
    # wire's data after the RECT opcode
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    point = None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in (decoder.POINT, decoder.POINT_EXT):
            point = (decoder.getPoint() if opcode == decoder.POINT else decoder.getPoint_ext())[:2]
            points[decoder.getJunctionId()] = point
        elif opcode in (decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            point = points.get(decoder.getJunctionValue(), point)
        elif opcode == decoder.RECT:
            if point is None:
                raise CheckError(f'patch before any point in the wire of {net.getName()}')
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            patches.append((decoder.getLayer().getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    return (tuple(sorted(segments)), tuple(sorted(vias)), tuple(sorted(patches)))


def same_geometry(first, second):
    """Whether two wires (from wire_shapes) cover the same metal on every layer and have the same vias.

    Used where the tuples differ: a segment split in two, or a patch inside a
    segment, changes the tuples but not the metal.
    """
    if set(first[1]) != set(second[1]):
        return False
    return _metal(first) == _metal(second)


def _metal(shapes):
    import odb
    layers = {}
    for layer, *box in shapes[0] + shapes[2]:
        layers.setdefault(layer, []).append(box)
    metal = {}
    for layer, boxes in layers.items():
        sets = [odb.newSetFromRect(*box) for box in boxes]
        union = odb.orSets(sets)
        metal[layer] = sorted(_box(rect) for rect in odb.getRectangles(union))
        for item in sets + [union]:
            odb.destroySet(item)
    return metal


# Nets that the ECO's router is allowed to rewire (signoff/eco_rewired_nets)

LISTED_NETS_HEADER = '# Generated by scripts/list_rewired_nets'
LISTED_KINDS = ('clock', 'signal')


def read_listed_nets(path):
    """The listed nets as a map from the plain name to its kind, clock or signal.

    Only a file that the generator wrote is read, and every other line must be
    a kind and a net name.
    """
    if not os.path.isfile(path):
        raise CheckError(f'list of rewired nets {path} not found')
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(LISTED_NETS_HEADER):
        raise CheckError(f'{path} does not begin with "{LISTED_NETS_HEADER}"')
    listed = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip() or line.startswith('#'):
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in LISTED_KINDS:
            raise CheckError(f'{path} line {number} is not "clock NET" or "signal NET": {line}')
        kind, net = words[0], words[1].replace('\\', '')
        if net in listed:
            raise CheckError(f'{path} lists {net} twice')
        listed[net] = kind
    return listed
