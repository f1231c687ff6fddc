rtl/est/fft_twiddle_rom_512.sv
rtl/est/fft_twiddle_rom_128.sv
rtl/est/fft_twiddle_rom_32.sv
rtl/est/fft_twiddle_rom_8.sv
rtl/est/fft_multiplier.sv
rtl/est/fft_twiddle.sv
rtl/est/fft_butterfly.sv
rtl/est/fft512.sv
rtl/est/cordic_vector.sv
rtl/est/divider.sv
