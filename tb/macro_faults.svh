localparam int MACRO_FAULT_SLOTS = 4;

// macros in the order of their BIST_RESULT bits
string macro_names [10] = '{
    "u_core.u_buffer_a.u_track_0.u_macro",
    "u_core.u_buffer_a.u_track_1.u_macro",
    "u_core.u_buffer_a.u_track_2.u_macro",
    "u_core.u_buffer_a.u_track_3.u_macro",
    "u_core.u_buffer_a.u_table.u_macro",
    "u_core.u_buffer_b.u_track_0.u_macro",
    "u_core.u_buffer_b.u_track_1.u_macro",
    "u_core.u_buffer_b.u_track_2.u_macro",
    "u_core.u_buffer_b.u_track_3.u_macro",
    "u_core.u_buffer_b.u_table.u_macro"
};

// BIST_RESULT bits of the macros that the +macro_fault plusargs give a fault.
// The fault model checks the rest of each plusarg.
function automatic logic [9:0] faulty_macros();
    logic [9:0] faulty;
    logic [9:0] named;
    string      setting;
    string      name;
    string      kind;
    int         colon;
    int         found;

    faulty = 10'd0;
    named = 10'd0;
    for (int slot = 0; slot < MACRO_FAULT_SLOTS; slot++) begin
        if ($value$plusargs($sformatf("macro_fault%0d=%%s", slot), setting)) begin
            colon = setting.len();
            for (int i = setting.len() - 1; i >= 0; i--) begin
                if (setting[i] == ":") begin
                    colon = i;
                end
            end
            name = (colon > 0) ? setting.substr(0, colon - 1) : "";
            kind = "";
            for (int i = colon + 1; i < setting.len() && setting[i] != ":"; i++) begin
                kind = {kind, setting.substr(i, i)};
            end
            found = -1;
            foreach (macro_names[index]) begin
                if (macro_names[index] == name) begin
                    found = index;
                end
            end
            if (found < 0) begin
                bench_error($sformatf("macro_fault%0d names '%s', which is no macro of the chip", slot, name));
            end else if (named[found]) begin
                bench_error($sformatf("macro_fault%0d names %s a second time", slot, name));
            end else begin
                named[found] = 1'b1;
                faulty[found] = (kind != "none");
            end
        end
    end
    return faulty;
endfunction
