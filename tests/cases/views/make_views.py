#!/usr/bin/env python3
import argparse
import os
import shutil
import struct

TOP = "tiny"
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
MODES = ["func", "shift"]

# GOOD VIEWS
NETLIST = """module tiny (clk, rst_n, din, scan_en, scan_in, dout, valid, scan_out);
  input clk;
  input rst_n;
  input [1:0] din;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] dout;
  output valid;
  output [1:0] scan_out;
{power_declarations}
  wire ready;

  sky130_fd_sc_hd__sdfrtp_1 \\data_q[0] ({power_pins}.CLK(clk), .D(din[0]), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(dout[0]));
  sky130_fd_sc_hd__sdfrtp_1 \\data_q[1] ({power_pins}.CLK(clk), .D(din[1]), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(dout[1]));
  sky130_fd_sc_hd__dfrtp_1 valid_q ({power_pins}.CLK(clk), .D(ready), .RESET_B(rst_n), .Q(valid));
  sky130_fd_sc_hd__and2_1 \\scan_gate[0] ({power_pins}.A(scan_en), .B(dout[0]), .X(scan_out[0]));
  sky130_fd_sc_hd__and2_1 \\scan_gate[1] ({power_pins}.A(scan_en), .B(dout[1]), .X(scan_out[1]));
  assign ready = din[0];
{fill}endmodule
"""

LEF_PIN = """  PIN {name}
    DIRECTION {direction} ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.126000 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  {x0} 0 {x1} 1 ;
    END
  END {name}
"""

LEF_SUPPLY = """  PIN {name}
    DIRECTION INOUT ;
    USE {use} ;
    PORT
      LAYER met5 ;
        RECT  0 {y0} 40 {y1} ;
    END
  END {name}
"""

LIBERTY_HEAD = """library (tiny_{mode}_{corner}) {{
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  define (same_signal, pin, string);
  define (held_value, pin, string);
  lu_table_template(template_1) {{
    variable_1 : related_pin_transition;
    index_1("0.01,0.5");
  }}
{types}  cell ("tiny") {{
    area : 1600.0;
    pg_pin("VGND") {{
      pg_type : primary_ground;
    }}
    pg_pin("VPWR") {{
      pg_type : primary_power;
    }}
    pin("clk") {{
      direction : input;
      clock : true;
      capacitance : 0.0021;
    }}
"""

BUS_TYPE = """  type ("{name}") {{
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }}
"""

# Inputs that each mode holds by case analysis, with their values.
HELD = {"func": {"scan_en": "0", "scan_in[0]": "0", "scan_in[1]": "0"}, "shift": {"scan_en": "1"}}

ARC = """      timing() {{
        related_pin : "clk";
        timing_type : {kind};
        {table}(template_1) {{
          values("{first},\\
 {second}");
        }}
      }}
"""


def arc(kind, delay):
    table = "cell_rise" if kind == "rising_edge" else "rise_constraint"
    return ARC.format(kind=kind, table=table, first=delay, second=round(delay * 1.2, 3))


def liberty_pin(name, direction, arcs, indent="    ", extra=""):
    body = f'{indent}pin("{name}") {{\n{indent}  direction : {direction};\n{extra}'
    body += f"{indent}  capacitance : 0.0020;\n" + "".join(arcs) + f"{indent}}}\n"
    return body


def liberty(mode, corner, skip=(), bare=(), dropped=(), unmarked=()):
    scale = 1.0 if corner.startswith("ss") else 0.4
    held = HELD[mode]

    def pin(name, direction, kinds, delay, indent="    ", extra=""):
        if name in skip:
            return ""
        if name in held:
            kinds = []
            if name not in unmarked:
                extra += f'{indent}  held_value : "{held[name]}";\n'
        kinds = [kind for kind in kinds if (name, kind) not in dropped]
        arcs = [] if name in bare else [arc(kind, round(delay * scale, 3)) for kind in kinds]
        return liberty_pin(name, direction, arcs, indent, extra)

    buses = [("din", "input", ["setup_rising", "hold_rising"], ""), ("dout", "output", ["rising_edge"], ""),
             ("scan_in", "input", ["setup_rising", "hold_rising"], "")]
    # The func mode holds scan_out at 0.
    if mode == "func":
        buses.append(("scan_out", "output", [], '        same_signal : "0";\n'))
    else:
        buses.append(("scan_out", "output", ["rising_edge"], ""))
    types = "".join(BUS_TYPE.format(name=bus) for bus, _, _, _ in buses)
    text = LIBERTY_HEAD.format(mode=mode, corner=corner, types=types)
    text += pin("rst_n", "input", ["setup_rising"], 0.3)
    text += pin("scan_en", "input", [], 0)
    text += pin("valid", "output", ["rising_edge"], 0.9)
    for bus, direction, kinds, extra in buses:
        text += f'    bus("{bus}") {{\n      bus_type : {bus};\n      direction : {direction};\n'
        for index in (1, 0):
            text += pin(f"{bus}[{index}]", direction, kinds, 0.5 + 0.1 * index, "      ", extra)
        text += "    }\n"
    return text + "  }\n}\n"


def lef():
    text = 'VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\nUNITS\n    DATABASE MICRONS 1000 ;\nEND UNITS\n\n'
    text += "MACRO tiny\n  FOREIGN tiny 0 0 ;\n  CLASS BLOCK ;\n  SIZE 40 BY 40 ;\n"
    pins = [("clk", "INPUT"), ("din[0]", "INPUT"), ("din[1]", "INPUT"), ("dout[0]", "OUTPUT"),
            ("dout[1]", "OUTPUT"), ("rst_n", "INPUT"), ("scan_en", "INPUT"), ("scan_in[0]", "INPUT"),
            ("scan_in[1]", "INPUT"), ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT"), ("valid", "OUTPUT")]
    for number, (name, direction) in enumerate(pins):
        x0 = 2 + 3 * number
        text += LEF_PIN.format(name=name, direction=direction, x0=f"{x0:.2f}", x1=f"{x0 + 0.28:.2f}")
    text += LEF_SUPPLY.format(name="VGND", use="GROUND", y0=10, y1=12)
    text += LEF_SUPPLY.format(name="VPWR", use="POWER", y0=20, y1=22)
    text += "  OBS\n"
    for layer in ("li1", "met1", "met2", "met3", "met4", "met5"):
        text += f"    LAYER {layer} ;\n     RECT  0 0 40 40 ;\n"
    return text + "  END\nEND tiny\nEND LIBRARY\n"


def constraints(mode):
    period = {"func": 9.615, "shift": 40.0}[mode]
    text = f"current_design tiny\ncreate_clock -name clk -period {period:.4f} [get_ports {{clk}}]\n"
    text += "set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {din[0]}]\n"
    text += "set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {din[1]}]\n"
    text += "set_false_path -hold\\\n    -from [get_ports {rst_n}]\n"
    for port, value in HELD[mode].items():
        text += f"set_case_analysis {value} [get_ports {{{port}}}]\n"
    return text


def spef():
    return ('*SPEF "ieee 1481-1999"\n*DESIGN "tiny"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
            "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n"
            "*D_NET ready 0.0012\n*CONN\n*I valid_q:D I\n*CAP\n1 valid_q:D 0.0012\n*END\n")


def gds():
    def record(kind, payload=b""):
        return struct.pack(">HH", 4 + len(payload), kind) + payload

    def name(text):
        data = text.encode()
        return data + b"\0" * (len(data) % 2)

    dates = struct.pack(">12H", *([2000, 1, 1, 0, 0, 0] * 2))
    units = bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54")
    points = struct.pack(">10i", 0, 0, 40000, 0, 40000, 40000, 0, 40000, 0, 0)
    return (record(0x0002, struct.pack(">h", 600)) + record(0x0102, dates) + record(0x0206, name("views"))
            + record(0x0305, units) + record(0x0502, dates) + record(0x0606, name(TOP))
            + record(0x0800) + record(0x0D02, struct.pack(">h", 235)) + record(0x0E02, struct.pack(">h", 4))
            + record(0x1003, points) + record(0x1100) + record(0x0700) + record(0x0400))


def good_views():
    plain = NETLIST.format(power_declarations="", power_pins="", fill="")
    powered = NETLIST.format(power_declarations="  inout VPWR;\n  inout VGND;",
                             power_pins=".VPWR(VPWR), .VGND(VGND), ",
                             fill="  sky130_fd_sc_hd__fill_1 fill_0 (.VPWR(VPWR), .VGND(VGND), .VPB(VPWR), .VNB(VGND));\n")
    powered = powered.replace("module tiny (clk,", "module tiny (VPWR, VGND, clk,")
    views = {f"{TOP}.v": plain, f"{TOP}_power.v": powered, f"{TOP}.lef": lef(), f"{TOP}.gds": gds()}
    for corner in CORNERS:
        views[f"{TOP}_{corner}.spef"] = spef()
        for mode in MODES:
            views[f"{TOP}_{mode}_{corner}.lib"] = liberty(mode, corner)
    for mode in MODES:
        views[f"{TOP}_{mode}.sdc"] = constraints(mode)
    return views


# FAULTS
# Each bad case changes one view of the good set and names the line that the check must print.

def cut(text, start, end):
    begin = text.index(start)
    return text[:begin] + text[text.index(end, begin) + len(end):]


FAULTS = {
    "dropped_pin": ("tiny.lef", lambda text: cut(text, "  PIN valid\n", "  END valid\n"),
                    r"^FAIL tiny\.lef: no pin valid$"),
    "dropped_bit": ("tiny_func_ss_100C_1v60.lib", lambda text: liberty("func", "ss_100C_1v60", skip=["din[1]"]),
                    r"^FAIL tiny_func_ss_100C_1v60\.lib: din has 1 of the netlist's 2 bits$"),
    "direction": ("tiny.lef", lambda text: text.replace("PIN dout[0]\n    DIRECTION OUTPUT", "PIN dout[0]\n    DIRECTION INPUT"),
                  r"^FAIL tiny\.lef: dout\[0\] is input, the netlist has output$"),
    "power_port": ("tiny_power.v", lambda text: text.replace("(VPWR, VGND, clk,", "(VPWR, VGND,").replace("  input clk;\n", ""),
                   r"^FAIL tiny_power\.v: no pin clk$"),
    "no_arc": ("tiny_func_ff_n40C_1v95.lib", lambda text: liberty("func", "ff_n40C_1v95", bare=["rst_n"]),
               r"^FAIL tiny_func_ff_n40C_1v95\.lib: no timing arc for data port rst_n$"),
    "signal_on_strap": ("tiny.lef", lambda text: text.replace("LAYER met2 ;\n        RECT  2.00", "LAYER met5 ;\n        RECT  2.00"),
                        r"^FAIL tiny\.lef: signal pin clk is on met5$"),
    "unread_line": ("tiny.lef", lambda text: text.replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  BLOCKAGE met2 ;"),
                    r"^FAIL views .*tiny\.lef:11: cannot read 'BLOCKAGE met2'$"),
    "no_cell": ("tiny_func_ff_n40C_1v95.lib", lambda text: text.replace('cell ("tiny")', 'cell ("tiny_core")'),
                r"^FAIL views .*: no cell tiny$"),
    "inner_pin": ("tiny.lef", lambda text: text.replace("RECT  35.00 0 35.28 1 ;", "RECT  35.00 10 35.28 11 ;"),
                  r"^FAIL tiny\.lef: pin valid does not reach the edge$"),
    "netlist_line": ("tiny.v", lambda text: text.replace("  assign ready", "  initial force ready = 1'b0;\n  assign ready"),
                     r"^FAIL views .*tiny\.v:18: cannot read 'initial force ready = 1'b0'$"),
    "cut_gds": ("tiny.gds", lambda data: data[:-6], r"^FAIL views .*tiny\.gds: no end of library$"),
    "missing_file": ("tiny_shift.sdc", None, r": no tiny_shift\.sdc$"),
    "dropped_scan_arc": ("tiny_shift_ss_100C_1v60.lib",
                         lambda text: liberty("shift", "ss_100C_1v60", dropped=[("scan_in[1]", "setup_rising")]),
                         r"^FAIL tiny_shift_ss_100C_1v60\.lib: scan input scan_in\[1\] has no setup arc to clk$"),
    "scan_out_arc": ("tiny_shift_ff_n40C_1v95.lib", lambda text: liberty("shift", "ff_n40C_1v95", bare=["scan_out[0]"]),
                     r"^FAIL tiny_shift_ff_n40C_1v95\.lib: scan output scan_out\[0\] has no clock-to-output arc from clk$"),
    "held_unmarked": ("tiny_shift_ss_100C_1v60.lib", lambda text: liberty("shift", "ss_100C_1v60", unmarked=["scan_en"]),
                      r"^FAIL tiny_shift_ss_100C_1v60\.lib: held input scan_en has no held_value$"),
    "held_timed": ("tiny_func_ss_100C_1v60.lib",
                   lambda text: text.replace('      held_value : "0";\n', '      held_value : "0";\n' + arc("setup_rising", 0.6), 1),
                   r"^FAIL tiny_func_ss_100C_1v60\.lib: held input scan_en has timing arcs$"),
}


def write(folder, views):
    os.makedirs(folder)
    for name, content in views.items():
        with open(os.path.join(folder, name), "wb" if isinstance(content, bytes) else "w") as handle:
            handle.write(content)


def main():
    parser = argparse.ArgumentParser(description="write a small set of hand-off views, good and with faults")
    parser.add_argument("out", help="folder for the cases, emptied first")
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    views = good_views()
    write(os.path.join(args.out, "good"), views)
    for case, (name, change, expected) in FAULTS.items():
        bad = dict(views)
        if change is None:
            del bad[name]
        else:
            bad[name] = change(views[name])
            if bad[name] == views[name]:
                raise SystemExit(f"{case}: the fault leaves {name} as it was")
        write(os.path.join(args.out, case), bad)
        with open(os.path.join(args.out, case + ".expected"), "w") as handle:
            handle.write(expected + "\n")
    print(f"wrote the good case and {len(FAULTS)} bad cases to {args.out}")


if __name__ == "__main__":
    main()
