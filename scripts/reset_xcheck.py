import argparse
import os
import re
import sys

VTS = ('R', 'L', 'SL')
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$')
INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'H', 'L', 'CON', 'SN', 'GCLK'}
SEQUENTIAL = re.compile(r'^(SDFH|DFFH|DFFASRH|DLL)')


def kit_files(kit):
    files = sorted(name for name in os.listdir(kit) if re.match(r'asap7sc7p5t_\w+_RVT_\w+\.v$', name))
    if not files:
        sys.exit('reset_xcheck: no cell models in %s' % kit)
    return [os.path.join(kit, name) for name in files]


def used_cells(netlist):
    names = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r'^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s', line)
            if match:
                names.add(match.group(1))
    return names


# the kit models the regular threshold only, and the others share its function
def write_cells(args):
    texts = []
    for path in kit_files(args.kit):
        with open(path) as handle:
            texts.append(handle.read())
    defined = set()
    with open(args.out, 'w') as out:
        for vt in VTS:
            for text in texts:
                if vt != 'R':
                    text = re.sub(r'_ASAP7_75t_R\b', '_ASAP7_75t_' + vt, text)
                out.write(text)
                out.write('\n')
                defined.update(re.findall(r'^module\s+(\w+)', text, re.M))
        missing = []
        for name in sorted(used_cells(args.netlist) - defined):
            if PHYSICAL.match(name):
                out.write('module %s;\nendmodule\n' % name)
            else:
                missing.append(name)
    if missing:
        os.remove(args.out)
        sys.exit('reset_xcheck: no model for %s' % ' '.join(missing))


def read_instances(text):
    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span(3))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith('fake') and pin == 'rd_out'):
                drivers[net] = name
    return drivers, instances


# follows buffers and inverters back from the port to the first flop
def trace_flop(port, drivers, instances):
    net = port
    path = []
    while net in drivers:
        name = drivers[net]
        cell, pins, _ = instances[name]
        path.append('%s (%s)' % (name, cell))
        if SEQUENTIAL.match(cell):
            return name, path
        inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
        if len(inputs) != 1:
            sys.exit('reset_xcheck: %s is driven through %s, a gate of %d inputs' % (port, name, len(inputs)))
        net = pins[inputs[0]]
    sys.exit('reset_xcheck: no flop drives %s (stopped at net %s)' % (port, net))


# the flop's D is replaced by its own state, so that it holds whatever it started with
def write_cut(args):
    with open(args.netlist) as handle:
        text = handle.read()
    drivers, instances = read_instances(text)
    name, path = trace_flop(args.port, drivers, instances)
    cell, pins, (start, end) = instances[name]
    if 'D' not in pins or 'QN' not in pins:
        sys.exit('reset_xcheck: %s (%s) has no D and QN' % (name, cell))
    hold = 'reset_cut_hold'
    body = text[start:end]
    body = re.sub(r'\.D\(\s*' + re.escape(pins['D']) + r'\s*\)', '.D(%s)' % hold, body, count=1)
    inverter = ' INVx1_ASAP7_75t_R reset_cut_inverter (.A(%s),\n    .Y(%s));\n' % (pins['QN'], hold)
    module_end = text.rfind('endmodule')
    cut = text[:start] + body + text[end:module_end] + ' wire %s;\n' % hold + inverter + text[module_end:]
    with open(args.out, 'w') as out:
        out.write(cut)
    print('reset_xcheck: %s reaches flop %s through %s; its D (%s) now holds its own state' %
          (args.port, name, ' <- '.join(path), pins['D']))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    cells = commands.add_parser('cells')
    cells.add_argument('netlist')
    cells.add_argument('out')
    cells.add_argument('--kit', required=True)
    cut = commands.add_parser('cut')
    cut.add_argument('netlist')
    cut.add_argument('out')
    cut.add_argument('--port', default='deq_ready')
    args = parser.parse_args()
    if args.command == 'cells':
        write_cells(args)
    else:
        write_cut(args)


if __name__ == '__main__':
    main()
