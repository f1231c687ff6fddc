#!/usr/bin/env python3
"""Write the FFT twiddle tables as SystemVerilog ROM modules."""

import argparse
import math
import pathlib

LENGTHS = (512, 128, 32, 8)
EXPONENT_FACTORS = (0, 2, 1, 3)

# Reject a table entry this close to a rounding tie
TIE_MARGIN = 1e-6


def round_away(value):
    nearest = math.floor(abs(value) + 0.5)
    fraction = abs(value) - math.floor(abs(value))
    if abs(fraction - 0.5) < TIE_MARGIN:
        raise ValueError(f"twiddle value {value!r} is too close to a rounding tie")
    return nearest if value >= 0 else -nearest


def twiddle(length, exponent):
    angle = 2.0 * math.pi * exponent / length
    return round_away(65536.0 * math.cos(angle)), round_away(65536.0 * math.sin(angle))


def table(length):
    quarter = length // 4
    words = []
    for index in range(length):
        group, offset = divmod(index, quarter)
        cosine, sine = twiddle(length, offset * EXPONENT_FACTORS[group])
        words.append(((cosine & 0x3FFFF) << 18) | (sine & 0x3FFFF))
    return words


def replay_table(length):
    # Keep offsets below L/8 in each quarter, the only ones a frame of 60 points reaches
    quarter = length // 4
    words = table(length)
    return [words[group * quarter + offset] for group in range(4) for offset in range(length // 8)]


def block_module(length, words):
    # One block RAM read, registered at the port and once more in the fabric
    bits = len(words).bit_length() - 1
    lines = [
        f"module fft_twiddle_rom_{length} (",
        "    input  logic        clk,",
        f"    input  logic [{bits - 1}:0]  address,",
        "    output logic [35:0] word",
        ");",
        "",
        "    logic [35:0] read_word, read_register;",
        "",
        "    always_comb begin",
        '        (* rom_style = "block" *)',
        "        case (address)",
    ]
    for index, word in enumerate(words):
        lines.append(f"            {bits}'d{index}: read_word = 36'h{word:09x};")
    lines += [
        "            default: read_word = 36'h0;",
        "        endcase",
        "    end",
        "",
        "    // Register the read port and its output",
        "    always_ff @(posedge clk) begin",
        "        read_register <= read_word;",
        "        word          <= read_register;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines)


def logic_module(length):
    # Look up the offset in quarters 1 to 3 on the first clock and pick the quarter on the second,
    # so that no clock carries the whole table
    bits = length.bit_length() - 1
    quarter = length // 4
    offset_bits = bits - 2
    words = table(length)
    first = set(words[:quarter])
    if len(first) != 1:
        raise ValueError(f"quarter 0 of L = {length} is not constant")
    constant = first.pop()
    lines = [
        f"module fft_twiddle_rom_{length} (",
        "    input  logic        clk,",
        f"    input  logic [{bits - 1}:0]  address,",
        "    output logic [35:0] word",
        ");",
        "",
        "    logic [1:0]   quarter;",
        f"    logic [{offset_bits - 1}:0]   offset;",
        "    logic [107:0] offset_word, offset_register;",
        "",
        f"    assign offset = address[{offset_bits - 1}:0];",
        "",
        "    // Look up quarters 1, 2 and 3 at the offset",
        "    always_comb begin",
        '        (* rom_style = "logic" *)',
        "        case (offset)",
    ]
    for offset in range(quarter):
        parts = ", ".join(f"36'h{words[group * quarter + offset]:09x}" for group in (1, 2, 3))
        lines.append(f"            {offset_bits}'d{offset}: offset_word = {{{parts}}};")
    lines += [
        "            default: offset_word = 108'h0;",
        "        endcase",
        "    end",
        "",
        "    always_ff @(posedge clk) begin",
        f"        quarter         <= address[{bits - 1}:{bits - 2}];",
        "        offset_register <= offset_word;",
        "    end",
        "",
        "    // Pick the quarter, quarter 0 holds e = 0 only",
        "    always_ff @(posedge clk) begin",
        "        case (quarter)",
        f"            2'd0:    word <= 36'h{constant:09x};",
        "            2'd1:    word <= offset_register[107:72];",
        "            2'd2:    word <= offset_register[71:36];",
        "            default: word <= offset_register[35:0];",
        "        endcase",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_folder = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "est"
    parser.add_argument("--folder", type=pathlib.Path, default=default_folder)
    arguments = parser.parse_args()

    for length in LENGTHS:
        if length == 512:
            placement = "at index q*L/8 + m with e = m*[0,2,1,3][q] for m below L/8."
        else:
            placement = "at index q*L/4 + m with e = m*[0,2,1,3][q]."
        header = [
            f"// FFT twiddle table, L = {length}",
            "// Generated by scripts/gen_fft_twiddles.py, do not edit.",
            "// Bits 35:18 hold round(65536*cos(2*pi*e/L)) and bits 17:0 round(65536*sin(2*pi*e/L)),",
            f"// rounded half away from zero, {placement}",
            "// The word follows its address by two clock edges.",
            "",
            "",
        ]
        if length == 512:
            body = block_module(length, replay_table(length))
        elif length == 128:
            body = block_module(length, table(length))
        else:
            body = logic_module(length)
        entries = len(replay_table(length)) if length == 512 else length
        path = arguments.folder / f"fft_twiddle_rom_{length}.sv"
        path.write_text("\n".join(header) + body + "\n")
        print(f"wrote {path} ({entries} entries)")


if __name__ == "__main__":
    main()
