#!/usr/bin/env python3
"""Worst setup path of each path class, from the tables of speed_paths.tcl."""
import argparse
import re
import sys

QUAD = r'(?:u_quad\d/)'


# spine to partition, by the partition pin (top alone) or the launching
# register (flat)
CROSSING_CLASSES = [
    (r'coef_(cos|sin)|g_staging', 'spine to partition: coefficients'),
    (r'meas_(en|channel|addr)|u_read_chain|u_sequencer', 'spine to partition: read requests'),
    (r'smp_[iq]|g_port', 'spine to partition: samples'),
    (r'rst', 'spine to partition: reset'),
]

# inside a level, by the capturing register
INNER_CLASSES = [
    (r'u_rotator|stage2_[iq]|\.out_[iq]\[', 'rotators'),
    (r'u_capture|sram_|read_issued|read_word|request_|pending_|selected_word|meas_data',
     'capture control and read return'),
    # the hold register and read pipeline of a channel with 256x48 memories
    (r'held_sample|hold_load|word_valid|read_pending|read_half|select_half', 'capture control and read return'),
    (r'^u_meas\.(u_read_chain|read_valid|u_sequencer)', 'read chain and pass sequencer'),
    (r'^u_meas\.u_nco', 'measurement engine: NCO'),
    (r'^u_meas\.u_(reference|channel)_demod', 'measurement engine: demodulators'),
    (r'^u_meas\.u_estimate\.u_multiply', 'measurement engine: estimate multiply'),
    (r'^u_meas\.u_estimate\.(u_normalize|(reference|channel)_(scaled|exponent))',
     'measurement engine: normalizer'),
    (r'^u_meas\.u_estimate\.u_cordic', 'measurement engine: CORDIC'),
    (r'^u_meas\.', 'measurement engine: other'),
    (r'^u_track_loop\.u_coef_gen', 'coefficient generation'),
    (r'^u_track_loop\.', 'tracking loop'),
    (r'^g_staging', 'coefficient staging'),
    (r'^(g_port|u_port_ref)', 'sample ports'),
]


def port_name(pin):
    return re.sub(r'\[\d+\]$', '', pin.split('/')[-1])


def in_quad(pin):
    return re.match(QUAD, pin) is not None


def classify(level, row):
    if row.get('class', '-') != '-':
        return row['class']
    start, end = row['start'], row['end']
    start_cell, end_cell = row['start_cell'], row['end_cell']
    local_start = re.sub('^' + QUAD, '', start)
    local_end = re.sub('^' + QUAD, '', end)

    if re.search(r'/(SCD|SCE)$', end):
        return 'scan inputs of flops (functional mode)'
    if end_cell.startswith('RM_IHPSG13'):
        return 'SRAM inputs'
    if start_cell.startswith('RM_IHPSG13'):
        if level == 'pae_quad' or in_quad(start):
            return 'capture SRAM read'
        return 'reference SRAM read'
    if re.match(r'sg13g2_s?lgcp', end_cell):
        return 'clock-gate enables'

    # the two strobes that reach all four partitions
    if re.match(r'u_track_loop\.trigger\b|u_track_loop\.trigger\$', start) or \
            (level == 'pae_quad' and start == 'cap_trigger'):
        return 'capture trigger'
    if re.match(r'u_track_loop\.apply\b|u_track_loop\.apply\$', start) or \
            (level == 'pae_quad' and start == 'coef_apply'):
        return 'apply strobe'

    # ports of the level
    if start_cell == 'port':
        name = port_name(start)
        if level == 'pae_quad':
            return {'coef_cos': 'spine to partition: coefficients',
                    'coef_sin': 'spine to partition: coefficients',
                    'meas_en': 'spine to partition: read requests',
                    'meas_channel': 'spine to partition: read requests',
                    'meas_addr': 'spine to partition: read requests',
                    'smp_i': 'spine to partition: samples',
                    'smp_q': 'spine to partition: samples',
                    'rst_n': 'spine to partition: reset'}.get(name, 'inputs: other')
        if name in ('smp_i', 'smp_q', 'ref_i', 'ref_q'):
            return 'inputs: west samples (3.5 ns)'
        return 'inputs: south streams and reset (4.3 ns)'
    if end_cell == 'port':
        name = port_name(end)
        if name in ('out_i', 'out_q'):
            return 'outputs: east samples (3.9 ns)'
        if level == 'pae_quad' and name == 'meas_data':
            return 'partition to spine: read data'
        if name.startswith('lo_'):
            return 'outputs: LO command (4.7 ns)'
        return 'outputs: south streams (4.3 ns)'

    # between the levels
    if level == 'chirripo_pae' and end_cell == 'pae_quad' or \
            level == 'flat' and in_quad(end) and not in_quad(start):
        if level == 'chirripo_pae':
            name = port_name(end)
        else:
            name = start
        for pattern, name_of_class in CROSSING_CLASSES:
            if re.search(pattern, name):
                return name_of_class
        return 'spine to partition: other'
    if level == 'chirripo_pae' and start_cell == 'pae_quad' or \
            level == 'flat' and in_quad(start) and not in_quad(end):
        return 'partition to spine: read data'

    # inside a level
    for pattern, name_of_class in INNER_CLASSES:
        if re.search(pattern, local_end):
            return name_of_class
    return 'control: regfile, decoder, status, reset'


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header[:4] != ['slack', 'start', 'start_cell', 'end'] or 'data_delay' not in header:
            sys.exit(f'{path}: not a path table')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                sys.exit(f'{path}:{number}: {len(fields)} fields, {len(header)} expected')
            row = dict(zip(header, fields))
            row['slack'] = float(row['slack'])
            row['data_delay'] = float(row['data_delay'])
            rows.append(row)
    if not rows:
        sys.exit(f'{path}: no paths')
    return rows


def worst_by_class(level, rows):
    worst = {}
    for row in rows:
        name = classify(level, row)
        if name not in worst or row['slack'] < worst[name]['slack']:
            worst[name] = row
    return worst


PARTITIONS = ['u_quad0', 'u_quad1', 'u_quad2', 'u_quad3']
STROBES = [f'{name}, {partition}' for partition in PARTITIONS for name in ('capture trigger', 'apply strobe')]
ENGINE = ['measurement engine: demodulators', 'measurement engine: estimate multiply',
          'measurement engine: normalizer', 'measurement engine: CORDIC', 'coefficient generation',
          'tracking loop', 'reference SRAM read']
REQUIRED = {
    'pae_quad': ['rotators', 'capture SRAM read', 'capture trigger', 'apply strobe',
                 'partition to spine: read data', 'outputs: east samples (3.9 ns)',
                 'spine to partition: coefficients', 'spine to partition: read requests'],
    'chirripo_pae': ENGINE + STROBES + ['spine to partition: coefficients',
                                        'spine to partition: read requests', 'partition to spine: read data',
                                        'inputs: west samples (3.5 ns)', 'outputs: east samples (3.9 ns)',
                                        'outputs: LO command (4.7 ns)'],
    'flat': ENGINE + STROBES + ['rotators', 'capture SRAM read', 'partition to spine: read data',
                                'outputs: east samples (3.9 ns)'],
}

LEVEL_TITLES = {'pae_quad': 'Partition alone', 'chirripo_pae': 'Top alone, partitions by their views',
                'flat': 'Flat, both levels'}


def rst_table(level, base, fast, floor, base_period, fast_period):
    lines = [LEVEL_TITLES[level], '^' * len(LEVEL_TITLES[level]), '',
             '.. list-table::', '   :header-rows: 1', '',
             '   * - path class',
             f'     - slack at {base_period} ns',
             f'     - data delay at {base_period} ns',
             f'     - slack at {fast_period} ns',
             f'     - worst path at {fast_period} ns']
    for name in sorted(fast, key=lambda key: fast[key]['slack']):
        row = fast[name]
        mark = ' (under the floor)' if row['slack'] < floor else ''
        before = base.get(name)
        lines += [f'   * - {name}',
                  f'     - {before["slack"]:+.3f}' if before else '     - (none)',
                  f'     - {before["data_delay"]:.3f}' if before else '     - (none)',
                  f'     - {row["slack"]:+.3f}{mark}',
                  f'     - ``{row["start"]}`` to ``{row["end"]}``']
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True, choices=['pae_quad', 'chirripo_pae', 'flat'])
    parser.add_argument('--base', required=True, help='table at the specification period')
    parser.add_argument('--fast', required=True, help='table at the new period')
    parser.add_argument('--base-period', default='8.68')
    parser.add_argument('--fast-period', default='7.8125')
    parser.add_argument('--floor', type=float, default=0.39)
    parser.add_argument('--rst', help='write the table as reStructuredText here')
    parser.add_argument('--judge', action='store_true', help='fail when a class misses the floor')
    args = parser.parse_args()

    base = worst_by_class(args.level, read_table(args.base))
    fast = worst_by_class(args.level, read_table(args.fast))
    missing = [name for name in REQUIRED[args.level] if name not in base or name not in fast]
    if missing:
        sys.exit(f'classes missing from the tables: {", ".join(missing)}')
    for name in sorted(set(base) ^ set(fast)):
        print(f'note: {name} is the worst class of its endpoints at one period only')
    print(f'{"class":44} {"base":>7} {"delay":>7} {"fast":>7}  floor  worst path at the new period')
    misses = 0
    for name in sorted(fast, key=lambda key: fast[key]['slack']):
        row = fast[name]
        mark = 'met'
        if row['slack'] < args.floor:
            mark = 'miss'
            misses += 1
        before = base.get(name)
        base_text = f'{before["slack"]:7.3f} {before["data_delay"]:7.3f}' if before else f'{"-":>7} {"-":>7}'
        print(f'{name:44} {base_text} {row["slack"]:7.3f}  {mark:5}  {row["start"]} -> {row["end"]}')
    if args.rst:
        with open(args.rst, 'w') as out:
            out.write(rst_table(args.level, base, fast, args.floor, args.base_period, args.fast_period))
    if args.judge and misses:
        print(f'{misses} classes under the floor of {args.floor} ns at {args.fast_period} ns')
        sys.exit(1)


if __name__ == '__main__':
    main()
