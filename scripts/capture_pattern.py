#!/usr/bin/env python3
import argparse
import collections
import json
import os
import random
import re
import sys

CHAINS = 32

# Next state of a few clk flops after one capture edge, read from the RTL. With test mode
# set and rst_n high the core reset is released, and the TAP holds MBIST start clear.
# Each function takes the state before the edge.
NEXT_STATE = {
    'u_core_reset.g_sync.stage[0]$_DFF_P_': lambda state: 1,
    'u_core_reset.g_sync.stage[1]$_DFF_P_': lambda state: state['u_core_reset.g_sync.stage[0]$_DFF_P_'],
    'u_core_reset.g_sync.late$_DFF_P_': lambda state: state['u_core_reset.g_sync.stage[1]$_DFF_P_'],
    'core_rst_q$_DFF_P_': lambda state: 0,
    'u_cfg.core_up$_DFF_P_': lambda state: 1,
    'u_mbist.u_start_sync.meta$_DFF_P_': lambda state: 0,
    'u_mbist.u_start_sync.q$_DFF_P_': lambda state: state['u_mbist.u_start_sync.meta$_DFF_P_'],
    'u_mbist.start_q$_DFF_P_': lambda state: state['u_mbist.u_start_sync.q$_DFF_P_'],
    'u_cfg.u_req_sync.meta$_DFF_P_': lambda state: state['u_ring.req$_SDFFE_PP0P_'],
    'u_cfg.u_req_sync.q$_DFF_P_': lambda state: state['u_cfg.u_req_sync.meta$_DFF_P_'],
}

# loaded so that one capture edge gives another result than two
LOADED = {
    'u_core_reset.g_sync.stage[0]$_DFF_P_': 0,
    'u_core_reset.g_sync.stage[1]$_DFF_P_': 1,
    'u_core_reset.g_sync.late$_DFF_P_': 1,
    'core_rst_q$_DFF_P_': 1,
    'u_cfg.core_up$_DFF_P_': 0,
    'u_mbist.u_start_sync.meta$_DFF_P_': 1,
    'u_mbist.u_start_sync.q$_DFF_P_': 0,
    'u_mbist.start_q$_DFF_P_': 0,
    'u_cfg.u_req_sync.meta$_DFF_P_': 0,
    'u_cfg.u_req_sync.q$_DFF_P_': 0,
    'u_ring.req$_SDFFE_PP0P_': 1,
}


def load_chains(path):
    with open(path) as handle:
        chains = json.load(handle)['chains']
    if len(chains) != CHAINS:
        sys.exit('capture: %s has %d chains, expected %d' % (path, len(chains), CHAINS))
    result = []
    for index, chain in enumerate(chains):
        if chain['scan_in'] != 'scan_in[%d]' % index or chain['scan_out'] != 'scan_out[%d]' % index:
            sys.exit('capture: chain %s is not on scan_in[%d] and scan_out[%d]' % (chain['name'], index, index))
        flops = [cell for cell in chain['cells'] if not cell.get('lockup')]
        if len(flops) != chain['length']:
            sys.exit('capture: chain %s lists %d flops for length %d' % (chain['name'], len(flops), chain['length']))
        result.append({'name': chain['name'], 'out_inverted': int(bool(chain['out_inverted'])),
                       'flops': [(cell['cell'].replace('\\', ''), cell['clock'], int(bool(cell['inverted'])))
                                 for cell in flops]})
    return result


def group(name):
    return '.'.join(re.sub(r'[\[$].*', '', part) for part in name.split('.')[:2])


def capture(state, edges):
    for _ in range(edges):
        state = dict(state, **{name: rule(state) for name, rule in NEXT_STATE.items()})
    return state


def prepare(options):
    chains = load_chains(options.chains)
    place = {flop[0]: (index, position) for index, chain in enumerate(chains)
             for position, flop in enumerate(chain['flops'])}
    missing = sorted(set(LOADED) - set(place))
    if missing:
        sys.exit('capture: not on the chains: %s' % ' '.join(missing))

    # a random pattern, with the predicted flops set as above
    generator = random.Random(options.seed)
    loaded = {name: generator.getrandbits(1) for name in place}
    loaded.update(LOADED)
    after = capture(loaded, 2)
    if all(after[name] == capture(loaded, 1)[name] for name in NEXT_STATE):
        sys.exit('capture: the pattern does not tell one capture edge from two')

    # the ring_clk flops see no edge, so they keep what was loaded
    expected = {name: after[name] for name in NEXT_STATE}
    reasons = {name: 'next state' for name in NEXT_STATE}
    for chain in chains:
        for name, clock, _ in chain['flops']:
            if clock == 'ring_clk':
                expected[name] = loaded[name]
                reasons[name] = 'ring_clk, held'

    load_cycles = max(len(chain['flops']) for chain in chains)
    stream = [[generator.getrandbits(1) for _ in range(load_cycles)] for _ in range(CHAINS)]
    for index, chain in enumerate(chains):
        for position, (name, _, inverted) in enumerate(chain['flops']):
            stream[index][load_cycles - 1 - position] = loaded[name] ^ inverted

    # flop k of a chain of length n reaches scan_out after n - 1 - k unload edges; the whole
    # unload is run, so that every unknown captured bit is counted
    unload_cycles = load_cycles
    compare = collections.defaultdict(dict)
    for name, value in expected.items():
        index, position = place[name]
        chain = chains[index]
        cycle = len(chain['flops']) - 1 - position
        compare[cycle][index] = value ^ chain['flops'][position][2] ^ chain['out_inverted']

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, 'load.mem'), 'w') as handle:
        for cycle in range(load_cycles):
            handle.write('%08x\n' % sum(stream[index][cycle] << index for index in range(CHAINS)))
    with open(os.path.join(options.out, 'unload.mem'), 'w') as handle:
        for cycle in range(unload_cycles):
            bits = compare.get(cycle, {})
            mask = sum(1 << index for index in bits)
            value = sum(bit << index for index, bit in bits.items())
            handle.write('%08x%08x\n' % (mask, value))
    with open(os.path.join(options.out, 'expected.txt'), 'w') as handle:
        for name in sorted(expected, key=lambda name: place[name]):
            index, position = place[name]
            handle.write('%s position %d %s: loaded %d, expected %d (%s)\n'
                         % (chains[index]['name'], position, name, loaded[name], expected[name], reasons[name]))
    with open(os.path.join(options.out, 'cycles.txt'), 'w') as handle:
        handle.write('%d %d %d\n' % (load_cycles, unload_cycles, len(expected)))
    print('capture: %d load cycles, %d unload cycles, %d flops predicted (%d by next state, %d ring_clk held)'
          % (load_cycles, unload_cycles, len(expected), len(NEXT_STATE), len(expected) - len(NEXT_STATE)))
    return 0


def judge(options):
    """The verdict of one run from its log, and the unknown unloaded bits by flop group."""
    chains = load_chains(options.chains)
    with open(os.path.join(options.data, 'cycles.txt')) as handle:
        load_cycles, unload_cycles, predicted = (int(field) for field in handle.read().split())
    with open(options.log) as handle:
        log = handle.read()
    compared = re.search(r'^capture: (\d+) scan_out bits compared', log, re.M)
    mismatches = re.findall(r'^capture: unload cycle (\d+) chain (\d+) ', log, re.M)
    passed = re.search(r'^capture: PASS$', log, re.M) is not None
    failed = re.search(r'capture: FAIL with \d+ errors', log) is not None
    for cycle, chain in mismatches[:20]:
        position = len(chains[int(chain)]['flops']) - 1 - int(cycle)
        print('capture: wrong value unloaded from %s position %d (%s)'
              % (chains[int(chain)]['name'], position, chains[int(chain)]['flops'][position][0]))

    unknown = collections.Counter()
    if os.path.exists(options.dump):
        with open(options.dump) as handle:
            rows = handle.read().split()
        for cycle, row in enumerate(rows):
            for index in range(CHAINS):
                flops = chains[index]['flops']
                if row[CHAINS - 1 - index] in 'xXzZ' and cycle < len(flops):
                    unknown[group(flops[len(flops) - 1 - cycle][0])] += 1
    if unknown:
        print('capture: unknown unloaded bits by group: %s' % ', '.join(
            '%s %d' % item for item in sorted(unknown.items(), key=lambda item: -item[1])))

    verdict_ok = compared is not None and int(compared.group(1)) == predicted and (passed or failed)
    if not verdict_ok:
        print('capture: the run compared %s bits of %d and gave %s verdict, see %s'
              % (compared.group(1) if compared else 'no', predicted, 'a' if passed or failed else 'no', options.log))
    if options.expect_known and unknown:
        print('capture: %d unloaded bits are unknown, where none may be' % sum(unknown.values()))
        return 1
    if options.expect_mismatch:
        if verdict_ok and failed and mismatches:
            print('capture: the run failed on %d predicted flops, as it must' % len(mismatches))
            return 0
        return 1
    return 0 if verdict_ok and passed and not mismatches and not failed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    prepare_parser = commands.add_parser('prepare')
    prepare_parser.add_argument('chains')
    prepare_parser.add_argument('--out', required=True)
    prepare_parser.add_argument('--seed', type=int, default=1)
    judge_parser = commands.add_parser('judge')
    judge_parser.add_argument('chains')
    judge_parser.add_argument('--data', required=True)
    judge_parser.add_argument('--log', required=True)
    judge_parser.add_argument('--dump', required=True, help='scan_out of each unload cycle, as the bench wrote it')
    judge_parser.add_argument('--expect-mismatch', action='store_true',
                              help='succeed only if the run ends and reports a wrong unloaded value')
    judge_parser.add_argument('--expect-known', action='store_true', help='fail on any unknown unloaded bit')
    options = parser.parse_args()
    return prepare(options) if options.command == 'prepare' else judge(options)


if __name__ == '__main__':
    sys.exit(main())
