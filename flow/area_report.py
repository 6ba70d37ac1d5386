#!/usr/bin/env python3
import argparse
import json
import re
from collections import defaultdict


def liberty_areas(paths):
    areas = {}
    flops = set()
    for path in paths:
        name = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([\d.eE+-]+)', line)
                if match and name and name not in areas:
                    areas[name] = float(match.group(1))
                if name and re.match(r'\s*ff\s*\(', line):
                    flops.add(name)
    return areas, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--cell-lib', required=True)
    parser.add_argument('--macro-lib', nargs='*', default=[])
    parser.add_argument('--scan-twins', nargs='*', default=[])
    parser.add_argument('--json', required=True)
    parser.add_argument('--table', required=True)
    args = parser.parse_args()

    cell_area, flop_cells = liberty_areas([args.cell_lib])
    macro_area, _ = liberty_areas(args.macro_lib)
    modules = json.load(open(args.netlist))['modules']
    twins = dict(zip(args.scan_twins[0::2], args.scan_twins[1::2]))

    # own contents of each module
    own = {}
    for name, module in modules.items():
        if module.get('attributes', {}).get('blackbox'):
            continue
        figures = dict(cells=0, area=0.0, scan_area=0.0, flops=0, buffers=0, buffer_area=0.0, macros=0,
                       macro_area=0.0, children=[])
        for cell_name, cell in module['cells'].items():
            kind = cell['type']
            if kind in modules and not modules[kind].get('attributes', {}).get('blackbox'):
                figures['children'].append((cell_name, kind))
            elif kind in macro_area:
                figures['macros'] += 1
                figures['macro_area'] += macro_area[kind]
            elif kind in cell_area:
                # abc buffers are counted apart, since the floorplan stage removes them
                if kind.startswith('sg13g2_buf_') and cell_name.startswith('$abc$'):
                    figures['buffers'] += 1
                    figures['buffer_area'] += cell_area[kind]
                    continue
                figures['cells'] += 1
                figures['area'] += cell_area[kind]
                figures['scan_area'] += cell_area[twins.get(kind, kind)]
                figures['flops'] += kind in flop_cells
        own[name] = figures

    # instance tree below the top
    instances = {}

    def walk(module, path):
        figures = own[module]
        base = module.split('$')[0]
        total = dict(cells=figures['cells'], area=figures['area'], scan_area=figures['scan_area'],
                     flops=figures['flops'],
                     buffers=figures['buffers'], macros=figures['macros'])
        for cell_name, kind in figures['children']:
            child = walk(kind, f'{path}/{cell_name}' if path else cell_name)
            for key in total:
                total[key] += child[key]
        instances[path] = dict(module=base, own_cells=figures['cells'], own_area=round(figures['area'], 3),
                               own_flops=figures['flops'], own_buffers=figures['buffers'],
                               own_scan_area=round(figures['scan_area'], 3),
                               cells=total['cells'], area=round(total['area'], 3),
                               scan_area=round(total['scan_area'], 3),
                               flops=total['flops'], buffers=total['buffers'], macros=total['macros'])
        return total

    walk(args.top, '')

    # totals by module name, over all instances, own contents only
    by_module = defaultdict(lambda: dict(instances=0, cells=0, flops=0, buffers=0, area=0.0, scan_area=0.0))
    for path, figures in instances.items():
        row = by_module[figures['module']]
        row['instances'] += 1
        row['cells'] += figures['own_cells']
        row['flops'] += figures['own_flops']
        row['buffers'] += figures['own_buffers']
        row['area'] += figures['own_area']
        row['scan_area'] += figures['own_scan_area']
    top = instances['']
    json.dump(dict(top=args.top, total=top, instances=instances, modules=by_module),
              open(args.json, 'w'), indent=1, sort_keys=True)

    rows = sorted(by_module.items(), key=lambda item: -item[1]['area'])
    with open(args.table, 'w') as table:
        header = (f"{'module':<16} {'instances':>9} {'cells':>8} {'flops':>7} {'area um2':>11} "
                  f"{'with scan':>11} {'ABC buffers':>11}")
        table.write(header + '\n')
        for name, row in rows:
            table.write(f"{name:<16} {row['instances']:>9} {row['cells']:>8} {row['flops']:>7} "
                        f"{row['area']:>11.0f} {row['scan_area']:>11.0f} {row['buffers']:>11}\n")
        table.write(f"{'total':<16} {'':>9} {top['cells']:>8} {top['flops']:>7} "
                    f"{top['area']:>11.0f} {top['scan_area']:>11.0f} {top['buffers']:>11}\n")


if __name__ == '__main__':
    main()
