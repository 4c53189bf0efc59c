#!/usr/bin/env python3
"""Writes design.json and designs/*.json from the RTL file list."""
import glob
import json
import os

os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))

PACKAGES = ['rtl/dwe_pkg.sv', 'rtl/dwe_top_pkg.sv']
WRAPPERS = ['rtl/dwe_sram_256x64.sv', 'rtl/dwe_clock_gate.sv', 'rtl/dwe_sync.sv']
TOP_UNITS = ['dwe_top', 'dwe_reset_control', 'dwe_dispatch', 'dwe_dispatch_select', 'dwe_reorder',
             'dwe_miss_arbiter', 'dwe_fill_distribute', 'dwe_frame_control', 'dwe_ahb_regs',
             'dwe_cross_send', 'dwe_cross_receive', 'dwe_spine_register', 'dwe_spine_flags']
RUNS = ['workload', 'misses', 'core_reset', 'fabric_reset', 'both_resets', 'late_fill', 'rotated',
        'frames', 'config', 'clamp', 'lane_stall', 'fabric_reset_status']

rtl = sorted(glob.glob('rtl/*.sv'))
others = [f for f in rtl if f not in PACKAGES]
top_files = [f'rtl/{name}.sv' for name in TOP_UNITS]
lane_files = [f for f in others if os.path.basename(f).startswith('dwe_lane')]
setup_files = [f for f in others if f not in top_files + lane_files + WRAPPERS]
everything = PACKAGES + others
bench_files = sorted(glob.glob('tb/dwe_tb_*.sv')) + ['tb/dwe_tb.sv']


def describe(top, files, bench_top_files, clocks, reset_sync, instance=None):
    bench = {'top': 'dwe_tb', 'files': bench_top_files, 'inc': [], 'data': ['tests/cases'],
             'seconds': 40, 'plusargs': [f'+test={run}' for run in RUNS], 'timescale': '1ns/1ps'}
    if instance:
        bench['instance'] = instance
    return {'top': top, 'files': files, 'inc': [], 'clocks': clocks,
            'reset': {'port': 'rst_n', 'active': 'low', 'sync': reset_sync},
            'bench': bench, 'spec': 'doc/interface.rst', 'model': 'model/dwe_model.py',
            'macros': ['fakeram_256x64'], 'platform': 'asap7',
            'flow': {'config': 'Makefile', 'sdc': [f'constraints/{top}.func.sdc']},
            'goal': {'figure': 'bench_hit_pixels_per_kcycle', 'claimed': None},
            'lineage': {'kind': 'own', 'documents': []}}


core_clock = {'port': 'clk', 'period_ns': 0.943, 'target_ns': 0.943}
fabric_clock = {'port': 'hclk', 'period_ns': 2.5, 'target_ns': 2.5}

top = describe('dwe_top', everything, bench_files, [core_clock, fabric_clock], False)
top['macros'] = ['fakeram_256x64', 'dwe_lane', 'dwe_setup']
top['more_resets'] = [{'port': 'hresetn', 'active': 'low', 'sync': True}]
with open('design.json', 'w') as handle:
    json.dump(top, handle, indent=2)
    handle.write('\n')

for level, own, instance in (('dwe_lane', lane_files, 'dut.u_lane0'), ('dwe_setup', setup_files, 'dut.u_setup')):
    files = ['rtl/dwe_pkg.sv'] + [f for f in WRAPPERS[:2]] + own
    rest = [f for f in everything if f not in files or f == 'rtl/dwe_pkg.sv']
    block = describe(level, files, rest + bench_files, [core_clock], True, instance)
    with open(f'designs/{level}.json', 'w') as handle:
        json.dump(block, handle, indent=2)
        handle.write('\n')

# ECO REVISION
# The same designs on the patched copy of the RTL, with the ECO bench, which
# reads the ECO model's pixels.
def eco(design):
    design = json.loads(json.dumps(design))
    design['files'] = [f.replace('rtl/', 'build/eco/rtl/', 1) for f in design['files']]
    bench = design['bench']
    bench['files'] = [f.replace('rtl/', 'build/eco/rtl/', 1) for f in bench['files']] + ['tb/eco/dwe_eco_tb.sv']
    bench['top'] = 'dwe_eco_tb'
    bench['plusargs'] = [f'{run} +pixel_root=tests/cases/eco/' for run in bench['plusargs']]
    if 'instance' in bench:
        bench['instance'] = 'u_bench.' + bench['instance']
    return design


with open('design_eco.json', 'w') as handle:
    json.dump(eco(top), handle, indent=2)
    handle.write('\n')

with open('designs/dwe_lane_eco.json', 'w') as handle:
    json.dump(eco(json.load(open('designs/dwe_lane.json'))), handle, indent=2)
    handle.write('\n')
