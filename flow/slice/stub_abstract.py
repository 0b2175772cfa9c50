#!/usr/bin/env python3
import argparse
import pathlib
import re

WIDTH = 150.0
HEIGHT = 144.0
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.6
STRAP_WIDTH = 0.544
STRAP_PITCH = 10.8
STRAP_OFFSET = 5.0

CORNERS = {
    "ss": {"scale": 1.0, "voltage": 0.63, "temperature": 100},
    "tt": {"scale": 0.70, "voltage": 0.70, "temperature": 25},
    "ff": {"scale": 0.55, "voltage": 0.77, "temperature": 0},
}
# Partition side of the 1.25 ns period: 0.4 ns, shared by an input's setup and an output's clock to output.
OUTPUT_DELAY_PS = 200.0
INPUT_SETUP_PS = 150.0
INPUT_HOLD_PS = 10.0
OUTPUT_SLEW_PS = 20.0
# Estimated insertion delay of the partition's own tree at SS. The arcs count from the clk pin, as in a view
# written with propagated clocks, so the top's tree must reach the pin this much early.
CLOCK_INSERTION_PS = 180.0


def read_ports(spec):
    """Return [(name, direction, width)] from the port table under 'Partition ports'."""
    text = spec.read_text()
    section = text.split("Partition ports", 1)[1].split("Port rules", 1)[0]
    rows = re.findall(r"\* - ``(.+?)\n\s+- (.+?)\n\s+- (.+?)\n", section)
    ports = []
    for names, directions, widths in rows:
        names = [name.strip("` ") for name in names.split(",")]
        directions = [d.strip() for d in directions.split(",")]
        widths = [int(w) for w in widths.split(",")]
        if len(directions) == 1:
            directions = directions * len(names)
        if len(widths) == 1:
            widths = widths * len(names)
        for name, direction, width in zip(names, directions, widths):
            ports.append((name, direction, width))
    if not ports:
        raise SystemExit(f"no ports found in {spec}")
    return ports


def bits(ports):
    for name, direction, width in ports:
        if width == 1:
            yield name, direction
        else:
            for bit in range(width):
                yield f"{name}[{bit}]", direction


def edge_order(ports):
    """Returns signal bits west to east: returns first, so that they leave toward the mesh end."""
    rank = {"ret": 0, "snp": 1, "req": 2, "wdat": 2, "ev": 3, "init": 3, "clk": 4, "rst": 4, "scan": 4,
            "ts": 5, "scale": 5, "miss": 6, "wr": 7, "wb": 8}
    ordered = sorted(ports, key=lambda port: rank.get(port[0].split("_")[0], 4))
    return list(bits(ordered))


def write_lef(ports, path):
    pins = edge_order(ports)
    tracks = int((WIDTH - 2.0) / M5_PITCH)
    step = tracks // len(pins)
    if step < 1:
        raise SystemExit(f"{len(pins)} pins do not fit on {tracks} M5 tracks")
    first = M5_OFFSET + M5_PITCH * ((tracks - step * (len(pins) - 1)) // 2 + int(1.0 / M5_PITCH))
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO llc_subbank",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for index, (name, direction) in enumerate(pins):
        x = first + index * step * M5_PITCH
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {'INPUT' if direction == 'in' else 'OUTPUT'} ;",
            f"    USE {use} ;",
            "    PORT",
            "      LAYER M5 ;",
            f"        RECT {x - PIN_WIDTH / 2:.3f} 0.000 {x + PIN_WIDTH / 2:.3f} {PIN_DEPTH:.3f} ;",
            "    END",
            f"  END {name}",
        ]
    straps = {"VDD": [], "VSS": []}
    y = STRAP_OFFSET
    while y + STRAP_PITCH / 2 + STRAP_WIDTH < HEIGHT - 1.0:
        straps["VDD"].append(y)
        straps["VSS"].append(y + STRAP_PITCH / 2)
        y += STRAP_PITCH
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M6 ;"]
        for y in straps[net]:
            lines.append(f"        RECT 0.000 {y:.3f} {WIDTH:.3f} {y + STRAP_WIDTH:.3f} ;")
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M5 ;", f"      RECT 0.000 {PIN_DEPTH + 0.2:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;"]
    lines += ["    LAYER M6 ;"]
    bottom = 0.0
    for y in sorted(straps["VDD"] + straps["VSS"]):
        lines.append(f"      RECT 0.000 {bottom:.3f} {WIDTH:.3f} {y - 0.1:.3f} ;")
        bottom = y + STRAP_WIDTH + 0.1
    lines.append(f"      RECT 0.000 {bottom:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", "END llc_subbank", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))
    return len(pins)


def timing_group(direction, scale):
    if direction == "in":
        setup = (INPUT_SETUP_PS - CLOCK_INSERTION_PS) * scale
        hold = (INPUT_HOLD_PS + CLOCK_INSERTION_PS) * scale
        return [
            "      timing () {",
            '        related_pin : "clk" ;',
            "        timing_type : setup_rising ;",
            f'        rise_constraint (scalar) {{ values ("{setup:.1f}") ; }}',
            f'        fall_constraint (scalar) {{ values ("{setup:.1f}") ; }}',
            "      }",
            "      timing () {",
            '        related_pin : "clk" ;',
            "        timing_type : hold_rising ;",
            f'        rise_constraint (scalar) {{ values ("{hold:.1f}") ; }}',
            f'        fall_constraint (scalar) {{ values ("{hold:.1f}") ; }}',
            "      }",
        ]
    delay = (OUTPUT_DELAY_PS + CLOCK_INSERTION_PS) * scale
    slew = OUTPUT_SLEW_PS * scale
    return [
        "      timing () {",
        '        related_pin : "clk" ;',
        "        timing_type : rising_edge ;",
        f'        cell_rise (scalar) {{ values ("{delay:.1f}") ; }}',
        f'        cell_fall (scalar) {{ values ("{delay:.1f}") ; }}',
        f'        rise_transition (scalar) {{ values ("{slew:.1f}") ; }}',
        f'        fall_transition (scalar) {{ values ("{slew:.1f}") ; }}',
        "      }",
    ]


def clock_tree_paths(scale):
    lines = []
    for kind in ("min", "max"):
        lines += [
            "      timing () {",
            f"        timing_type : {kind}_clock_tree_path ;",
            "        timing_sense : positive_unate ;",
            f'        cell_rise (scalar) {{ values ("{CLOCK_INSERTION_PS * scale:.1f}") ; }}',
            f'        cell_fall (scalar) {{ values ("{CLOCK_INSERTION_PS * scale:.1f}") ; }}',
            "      }",
        ]
    return lines


def write_lib(ports, corner, path):
    setting = CORNERS[corner]
    widths = sorted({width for _, _, width in ports if width > 1})
    lines = [
        f"library (llc_subbank_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ps" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, ff) ;",
        f"  nom_voltage : {setting['voltage']} ;",
        f"  nom_temperature : {setting['temperature']} ;",
        "  nom_process : 1 ;",
        f"  voltage_map (VDD, {setting['voltage']}) ;",
        "  voltage_map (VSS, 0) ;",
        "  input_threshold_pct_rise : 50 ;",
        "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;",
        "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 10 ;",
        "  slew_lower_threshold_pct_fall : 10 ;",
        "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_upper_threshold_pct_fall : 90 ;",
    ]
    for width in widths:
        lines += [
            f"  type (bus{width}) {{",
            "    base_type : array ;",
            "    data_type : bit ;",
            f"    bit_width : {width} ;",
            f"    bit_from : {width - 1} ;",
            "    bit_to : 0 ;",
            "    downto : true ;",
            "  }",
        ]
    lines += [
        "  cell (llc_subbank) {",
        f"    area : {WIDTH * HEIGHT:.1f} ;",
        "    is_macro_cell : true ;",
        "    dont_touch : true ;",
        "    dont_use : true ;",
        "    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }",
        "    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }",
    ]
    for name, direction, width in ports:
        head = f"    pin ({name}) {{" if width == 1 else f"    bus ({name}) {{"
        lines.append(head)
        if width > 1:
            lines.append(f"      bus_type : bus{width} ;")
        lines += [
            f"      direction : {'input' if direction == 'in' else 'output'} ;",
            '      related_power_pin : "VDD" ;',
            '      related_ground_pin : "VSS" ;',
        ]
        if name == "clk":
            lines += ["      clock : true ;", "      capacitance : 2.0 ;"]
            lines += clock_tree_paths(setting["scale"])
        elif direction == "in":
            lines += ["      capacitance : 0.8 ;"]
            lines += timing_group(direction, setting["scale"])
        else:
            lines += ["      max_capacitance : 60.0 ;"]
            lines += timing_group(direction, setting["scale"])
        lines.append("    }")
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Estimated LEF and Liberty views of llc_subbank")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--spec", type=pathlib.Path, default=pathlib.Path("doc/partition.rst"))
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(arguments.spec)
    count = write_lef(ports, arguments.out / "llc_subbank.lef")
    for corner in CORNERS:
        write_lib(ports, corner, arguments.out / f"llc_subbank_{corner}.lib")
    print(f"stub_abstract: {len(ports)} ports, {count} signal pins on the spine edge")


if __name__ == "__main__":
    main()
