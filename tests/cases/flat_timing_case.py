#!/usr/bin/env python3
# Flat timing test design

import argparse
from pathlib import Path

SLICES = 4

# One pin of each boundary group that the flat timing run reports
INPUTS = ["fill_rsp_valid", "cfg_enable"]
OUTPUTS = ["spill_valid", "evt_pop"]


def slice_netlist():
    lines = [
        f"module rsm_slice (clk, {', '.join(INPUTS + OUTPUTS)});",
        "  input clk;",
    ]
    lines += [f"  input {name};" for name in INPUTS]
    lines += [f"  output {name};" for name in OUTPUTS]

    # Capture each input and launch each output from a register
    for source, target in zip(INPUTS, OUTPUTS):
        lines += [
            f"  wire {source}_qn;",
            f"  DFFHQNx1_ASAP7_75t_R {source}_q (.CLK(clk), .D({source}), .QN({source}_qn));",
            f"  DFFHQNx1_ASAP7_75t_R {target}_q (.CLK(clk), .D({source}_qn), .QN({target}));",
        ]
    lines += ["endmodule", ""]
    return "\n".join(lines)


def top_netlist():
    lines = [
        "module rsm_top (clk, done);",
        "  input clk;",
        f"  output [{SLICES * len(OUTPUTS) - 1}:0] done;",
        "  wire one;",
        "  TIEHIx1_ASAP7_75t_R tie_one (.H(one));",
    ]

    # Register and buffer into each slice input, clamp and register after each slice output
    bit = 0
    for index in range(SLICES):
        lines += [
            f"  wire launch{index}_qn;",
            f"  DFFHQNx1_ASAP7_75t_R launch{index} (.CLK(clk), .D(launch{index}_qn), .QN(launch{index}_qn));",
        ]
        pins = [".clk(clk)"]
        for name in INPUTS:
            lines += [
                f"  wire s{index}_{name};",
                f"  BUFx2_ASAP7_75t_R s{index}_{name}_buffer (.A(launch{index}_qn), .Y(s{index}_{name}));",
            ]
            pins.append(f".{name}(s{index}_{name})")
        for name in OUTPUTS:
            lines += [
                f"  wire s{index}_{name};",
                f"  wire s{index}_{name}_clamped;",
                f"  AND2x2_ASAP7_75t_R s{index}_{name}_clamp (.A(s{index}_{name}), .B(one), .Y(s{index}_{name}_clamped));",
                f"  DFFHQNx1_ASAP7_75t_R s{index}_{name}_q (.CLK(clk), .D(s{index}_{name}_clamped), .QN(done[{bit}]));",
            ]
            pins.append(f".{name}(s{index}_{name})")
            bit += 1
        lines.append(f"  rsm_slice u_slice{index} ({', '.join(pins)});")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def spef(design, net, driver, load):
    # One net is enough for a valid file, and the other drivers stay few enough to pass unannotated
    return "\n".join([
        '*SPEF "IEEE 1481-1998"',
        f'*DESIGN "{design}"',
        '*DATE "0"',
        '*VENDOR "none"',
        '*PROGRAM "tests/cases/flat_timing_case.py"',
        '*VERSION "1"',
        '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS",
        "*C_UNIT 1 FF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
        f"*D_NET {net} 0.5",
        "*CONN",
        f"*I {driver} O",
        f"*I {load} I",
        "*CAP",
        f"1 {net} 0.5",
        "*END",
        "",
    ])


def constraints(period):
    if period == 0:
        return "# No clock\n"
    return f"create_clock -name clk -period {period} [get_ports clk]\n"


def main():
    parser = argparse.ArgumentParser(description="Write a small rsm_top with four slices for the flat timing run.")
    parser.add_argument("folder", type=Path, help="folder to write rsm_top.v, rsm_slice.v, their SPEF and case.sdc")
    parser.add_argument("--period", type=float, required=True, help="clk period in ps, 0 for no clock")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    (args.folder / "rsm_slice.v").write_text(slice_netlist())
    (args.folder / "rsm_top.v").write_text(top_netlist())
    (args.folder / "rsm_slice.spef").write_text(spef("rsm_slice", "fill_rsp_valid_qn", "fill_rsp_valid_q:QN", "spill_valid_q:D"))
    (args.folder / "rsm_top.spef").write_text(spef("rsm_top", "s0_spill_valid_clamped", "s0_spill_valid_clamp:Y", "s0_spill_valid_q:D"))
    (args.folder / "case.sdc").write_text(constraints(args.period))
    print(f"flat_timing_case: wrote {args.folder}, clk period {args.period} ps")


if __name__ == "__main__":
    main()
