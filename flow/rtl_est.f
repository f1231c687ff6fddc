rtl/est/estimator_phasor_table.sv
rtl/est/estimator_loader.sv
rtl/est/estimator_wipe.sv
rtl/est/estimator_feed.sv
rtl/est/estimator_ebr_declaration.sv
rtl/est/estimator_spectrum_bank.sv
rtl/est/estimator_spectrum.sv
rtl/est/estimator_quality.sv
rtl/est/estimator_slip.sv
rtl/est/estimator_post.sv
rtl/est/block_estimator.sv
rtl/est/record_reader.sv
