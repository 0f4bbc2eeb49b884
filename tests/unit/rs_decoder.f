rtl/pcs_pkg.sv
rtl/gf_pkg.sv
rtl/rs_syndrome.sv
rtl/rs_kes.sv
rtl/rs_chien_forney.sv
rtl/rs_corrector.sv
rtl/rs_decoder.sv
tests/unit/rs_decoder_tb.sv
