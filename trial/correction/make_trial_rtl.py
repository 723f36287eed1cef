#!/usr/bin/env python3
"""Copy the RTL of design.json into build/correction_trial/rtl and patch in the correction unit."""

import json
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TRIAL = Path(__file__).resolve().parent
OUT = ROOT / "build" / "correction_trial" / "rtl"

# Every patch is (anchor, replacement, expected count). A count that differs stops the run,
# so a change in the frozen RTL cannot slip through as a half-patched copy.
PORTS_OUT = (
    "  output logic [11:0] length1,\n",
    "  output logic [11:0] length1,\n"
    "  output logic [63:0] correction0,\n"
    "  output logic [63:0] correction1,\n",
    1,
)

CONNECT_OUT = (
    "    .length1        (length1),\n",
    "    .length1        (length1),\n"
    "    .correction0    (correction0),\n"
    "    .correction1    (correction1),\n",
    1,
)

PATCHES = {
    "zre_regs.sv": [
        PORTS_OUT,
        (
            "  localparam logic [11:0] LENGTH_MAX = 12'd2048;\n",
            "  localparam logic [11:0] LENGTH_MAX = 12'd2048;\n"
            "\n"
            "  // Correction terms a, b, I offset, Q offset, from the lowest field up. b is unity\n"
            "  // (0x4000 in Q2.14) after reset, so the correction passes samples unchanged.\n"
            "  localparam logic [63:0] CORRECTION_RESET = 64'h0000_0000_4000_0000;\n",
            1,
        ),
        (
            "  assign channel       = coef_space ? access_address[10] : access_address[2];\n",
            "  assign channel       = coef_space ? access_address[10] : access_address[2];\n"
            "\n"
            "  logic correction_space;\n"
            "  logic [1:0] term;\n"
            "\n"
            "  assign correction_space = access_address[15:3] == 13'd5;\n"
            "  assign term             = access_address[1:0];\n",
            1,
        ),
        (
            "                         || (hit_step && step_in_range) || (hit_length && length_in_range);\n",
            "                         || (hit_step && step_in_range) || (hit_length && length_in_range)\n"
            "                         || correction_space;\n",
            1,
        ),
        (
            "    if (hit_length) begin\n"
            "      register_rdata[11:0] = channel ? length1 : length0;\n"
            "    end\n",
            "    if (hit_length) begin\n"
            "      register_rdata[11:0] = channel ? length1 : length0;\n"
            "    end\n"
            "    if (correction_space) begin\n"
            "      register_rdata[15:0] = channel ? correction1[16*term +: 16] : correction0[16*term +: 16];\n"
            "    end\n",
            1,
        ),
        (
            "                 || hit_offset || hit_step || hit_length;\n",
            "                 || hit_offset || hit_step || hit_length || correction_space;\n",
            1,
        ),
        (
            "      length1        <= 12'd1;\n",
            "      length1        <= 12'd1;\n"
            "      correction0    <= CORRECTION_RESET;\n"
            "      correction1    <= CORRECTION_RESET;\n",
            1,
        ),
        (
            "      if (hit_length && channel) begin\n"
            "        length1 <= access_wdata[11:0];\n"
            "      end\n",
            "      if (hit_length && channel) begin\n"
            "        length1 <= access_wdata[11:0];\n"
            "      end\n"
            "      if (correction_space && !channel) begin\n"
            "        correction0[16*term +: 16] <= access_wdata[15:0];\n"
            "      end\n"
            "      if (correction_space && channel) begin\n"
            "        correction1[16*term +: 16] <= access_wdata[15:0];\n"
            "      end\n",
            1,
        ),
    ],
    "zre_reg_bridge.sv": [PORTS_OUT, CONNECT_OUT],
    "zre_ring_node.sv": [PORTS_OUT, CONNECT_OUT],
    "lewisia_zre.sv": [
        (
            "  logic [11:0]                   length1;\n",
            "  logic [11:0]                   length1;\n"
            "  logic [63:0]                   correction0;\n"
            "  logic [63:0]                   correction1;\n",
            1,
        ),
        CONNECT_OUT,
        (
            "    .length         (length0),\n",
            "    .length         (length0),\n"
            "    .correction     (correction0),\n",
            1,
        ),
        (
            "    .length         (length1),\n",
            "    .length         (length1),\n"
            "    .correction     (correction1),\n",
            1,
        ),
    ],
    "zre_channel.sv": [
        (
            "  input  logic [11:0]                 length,\n",
            "  input  logic [11:0]                 length,\n"
            "  input  logic [63:0]                 correction,\n",
            1,
        ),
        (
            "  assign record_done = out_valid & out_ready & out_last;\n",
            "  logic        corrected_valid;\n"
            "  logic        corrected_ready;\n"
            "  logic [31:0] corrected_data;\n"
            "  logic        corrected_last;\n"
            "\n"
            "  // The record ends when its last beat leaves the correction pipeline, so that the next\n"
            "  // record's header cannot reach the FIFO ahead of this record's last samples.\n"
            "  assign record_done = corrected_valid & corrected_ready & corrected_last;\n",
            1,
        ),
        (
            "  zre_stream_out u_stream_out (\n",
            "  zre_correction u_correction (\n"
            "    .clk       (clk),\n"
            "    .rst       (rst),\n"
            "    .scan_en   (scan_en),\n"
            "    .terms     (correction),\n"
            "    .in_valid  (out_valid),\n"
            "    .in_data   (out_data),\n"
            "    .in_last   (out_last),\n"
            "    .in_ready  (out_ready),\n"
            "    .out_valid (corrected_valid),\n"
            "    .out_data  (corrected_data),\n"
            "    .out_last  (corrected_last),\n"
            "    .out_ready (corrected_ready)\n"
            "  );\n"
            "\n"
            "  zre_stream_out u_stream_out (\n",
            1,
        ),
        ("    .out_valid  (out_valid),\n", "    .out_valid  (corrected_valid),\n", 1),
        ("    .out_data   (out_data),\n", "    .out_data   (corrected_data),\n", 1),
        ("    .out_last   (out_last),\n", "    .out_last   (corrected_last),\n", 1),
        ("    .out_ready  (out_ready),\n", "    .out_ready  (corrected_ready),\n", 1),
    ],
}


def patch(name, text):
    for anchor, replacement, expected in PATCHES.get(name, []):
        found = text.count(anchor)
        if found != expected:
            first = anchor.strip().splitlines()[0]
            sys.exit(f"error: {name}: anchor '{first}' found {found} times, expected {expected}")
        text = text.replace(anchor, replacement)
    return text


def main():
    design = json.loads((ROOT / "design.json").read_text())
    names = [Path(f).name for f in design["files"]]
    missing = set(PATCHES) - set(names)
    if missing:
        sys.exit(f"error: design.json lists none of {sorted(missing)}")

    if OUT.exists():
        shutil.rmtree(OUT)
    OUT.mkdir(parents=True)

    files = []
    for source in design["files"]:
        path = ROOT / source
        target = OUT / path.name
        target.write_text(patch(path.name, path.read_text()))
        files.append(target)
    unit = OUT / "zre_correction.sv"
    shutil.copyfile(TRIAL / "zre_correction.sv", unit)
    files.append(unit)

    listed = [str(f.relative_to(ROOT)) for f in files]
    (OUT / "files.f").write_text("\n".join(listed) + "\n")
    print(" ".join(listed))


if __name__ == "__main__":
    main()
