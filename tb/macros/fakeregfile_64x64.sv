// Behavioural model of fakeregfile_64x64

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 64;
  localparam int BITS = 64;

  logic [BITS-1:0] mem [0:WORDS-1];
  logic [BITS-1:0] word;
  logic [BITS-1:0] stuck_mask;
  logic [BITS-1:0] stuck_ones;
  int              stuck_bit;
  logic            stuck_value;
  logic            stuck_here;
  string           plusarg;
  string           entry;
  string           own_name;
  string           instance_text;
  string           bit_text;
  string           value_text;
  string           next_char;
  string           digits;
  logic            name_continues;
  int              entry_start;
  int              first_colon;
  int              second_colon;
  string           instance_path;
  logic            read_once;
  int              write_count [0:WORDS-1];
  int              read_mark [0:WORDS-1];

  // Hold a DCT bank to one read of each word after each write
  initial begin
    instance_path = $sformatf("%m");
    read_once = 1'b0;
    for (int i = 0; i + 10 <= instance_path.len(); i++) begin
      if (instance_path.substr(i, i + 9) == "u_dct_bank") begin
        read_once = 1'b1;
      end
    end
    for (int i = 0; i < WORDS; i++) begin
      write_count[i] = 0;
      read_mark[i] = 0;
    end
    if (read_once) begin
      $display("%s: each word read at most once after each write", instance_path);
    end
  end

  // Plant a stuck read bit for each entry of +stuck=<instance>:<bit>:<value>[,<instance>:<bit>:<value>...] that
  // names this macro
  initial begin
    stuck_mask = '0;
    stuck_ones = '0;
    own_name = $sformatf("%m");
    digits = "0123456789";
    if ($value$plusargs("stuck=%s", plusarg)) begin
      entry_start = 0;
      for (int e = 0; e <= plusarg.len(); e++) begin
        if (e == plusarg.len() || plusarg.substr(e, e) == ",") begin
          entry = plusarg.substr(entry_start, e - 1);
          entry_start = e + 1;

          // Split the entry at its last two colons
          first_colon = -1;
          second_colon = -1;
          for (int i = 0; i < entry.len(); i++) begin
            if (entry.substr(i, i) == ":") begin
              first_colon = second_colon;
              second_colon = i;
            end
          end
          if (first_colon > 0) begin
            instance_text = entry.substr(0, first_colon - 1);
            bit_text = entry.substr(first_colon + 1, second_colon - 1);
            value_text = entry.substr(second_colon + 1, entry.len() - 1);

            // Match the instance name, which must not continue with a digit
            stuck_here = 1'b0;
            for (int i = 0; i + instance_text.len() <= own_name.len(); i++) begin
              if (own_name.substr(i, i + instance_text.len() - 1) == instance_text) begin
                next_char = ".";
                if (i + instance_text.len() < own_name.len()) begin
                  next_char = own_name.substr(i + instance_text.len(), i + instance_text.len());
                end
                name_continues = 1'b0;
                for (int j = 0; j < 10; j++) begin
                  if (next_char == digits.substr(j, j)) begin
                    name_continues = 1'b1;
                  end
                end
                if (!name_continues) begin
                  stuck_here = 1'b1;
                end
              end
            end
            stuck_bit = bit_text.atoi();
            stuck_value = (value_text.atoi() != 0);
            if (stuck_here && (stuck_bit < 0 || stuck_bit >= BITS)) begin
              $display("%s: bit %0d of +stuck=%s is outside the word", own_name, stuck_bit, plusarg);
            end else if (stuck_here) begin
              stuck_mask[stuck_bit] = 1'b1;
              stuck_ones[stuck_bit] = stuck_value;
              $display("%s: read bit %0d stuck at %0d", own_name, stuck_bit, stuck_value);
            end
          end else begin
            $display("%s: cannot parse %s in +stuck=%s", own_name, entry, plusarg);
          end
        end
      end
    end
  end

  // Write the masked bits, corrupt everything on an unknown control
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int i = 0; i < WORDS; i++) begin
        mem[i] <= 'x;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_count[waddr_in] <= write_count[waddr_in] + 1;
    end
  end

  // Read the word as it was before this edge's write
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      // Judge no word before its first write, because the wrapper's flip-flops send random requests until the
      // core reset has acted. A read on the edge of a write to its word takes the word before that write.
      if (read_once && write_count[raddr_in] != 0 && read_mark[raddr_in] == write_count[raddr_in]) begin
        $error("word %0d read again with no write since its last read", raddr_in);
      end
      read_mark[raddr_in] <= write_count[raddr_in];
      word = mem[raddr_in];
      word = (word & ~stuck_mask) | (stuck_ones & stuck_mask);
      rdata_out <= word;
    end
  end

endmodule
