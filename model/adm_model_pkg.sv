// ============================================================================
// adm_model_pkg.sv
// Reference model: line frames, pointers and drop-bus checker
// ============================================================================

package adm_model_pkg;

    // ------------------------------------------------------------------------
    // Frame format
    // ------------------------------------------------------------------------

    localparam int ROWS        = 9;
    localparam int COLUMNS     = 90;
    localparam int SPE_COLUMNS = 87;
    localparam int POSITIONS   = 783;
    localparam int UNEQUIPPED  = 63;

    localparam logic [7:0] A1_BYTE = 8'hF6;
    localparam logic [7:0] A2_BYTE = 8'h28;
    localparam logic [7:0] C2_BYTE = 8'h13;

    localparam logic [3:0] NDF_NORMAL = 4'b0110;
    localparam logic [3:0] NDF_SET    = 4'b1001;
    localparam logic [9:0] I_BITS     = 10'b10_1010_1010;
    localparam logic [9:0] D_BITS     = 10'b01_0101_0101;

    // Pointer actions of one frame
    typedef enum int {
        ACT_NORMAL,
        ACT_INC,
        ACT_DEC,
        ACT_NDF,
        ACT_AIS,
        ACT_INVALID
    } action_t;

    // Interpreter states, as the status registers code them
    localparam int ST_NORM = 0;
    localparam int ST_LOP  = 1;
    localparam int ST_AIS  = 2;
    localparam int ST_CONC = 3;

    // ------------------------------------------------------------------------
    // Utility functions
    // ------------------------------------------------------------------------

    function automatic logic [15:0] pointer_word(logic [3:0] flag, bit sdh, logic [9:0] offset);
        return {flag, (sdh ? 2'b10 : 2'b00), offset};
    endfunction

    function automatic logic [15:0] concat_word(bit sdh);
        return {NDF_SET, (sdh ? 2'b10 : 2'b00), 10'h3FF};
    endfunction

    function automatic int ones(logic [9:0] value);
        int count = 0;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            count += value[bit_index];
        end
        return count;
    endfunction

    // Payload byte of a path, a mixing hash of path, SPE frame and index
    function automatic logic [7:0] pattern_byte(int path, int frame, int index);
        int unsigned x;
        x = (path * 32'h9E3779B1) ^ (frame * 32'h85EBCA77) ^ (index * 32'hC2B2AE3D) ^ 32'h5A17;
        x = x ^ (x >> 15);
        x = x * 32'h2C1B3C6D;
        x = x ^ (x >> 12);
        x = x * 32'h297A2D39;
        x = x ^ (x >> 15);
        return x[7:0];
    endfunction

    // Fixed stuff of an SPE: columns 29 and 58 of an STS-1 and the 15 bytes
    // after the POH in every row of an STS-48c. An STS-3c has none.
    function automatic bit fixed_stuff(int width, int index);
        int column = index % (SPE_COLUMNS * width);
        if (width == 1) return column == 29 || column == 58;
        if (width == 48) return column >= 1 && column <= 15;
        return 0;
    endfunction

    // Frame-synchronous scrambler, x^7 + x^6 + 1, seeded with ones
    function automatic void scrambler_sequence(ref logic [7:0] table_out[], input int length);
        logic [6:0] state = 7'h7F;
        table_out = new[length];
        for (int index = 0; index < length; index++) begin
            logic [7:0] value;
            for (int bit_index = 7; bit_index >= 0; bit_index--) begin
                value[bit_index] = state[6];
                state = {state[5:0], state[6] ^ state[5]};
            end
            table_out[index] = value;
        end
    endfunction

    // ========================================================================
    // Pointer interpreter
    // ========================================================================

    // Follows one timeslot's H1/H2 by the interpreter rules. In strict mode
    // every word that a regenerator should never send counts as a fault.
    class pointer_reader;
        bit      sdh;
        bit      strict;
        int      state;
        int      offset;
        int      candidate;
        int      candidate_count;
        int      invalid_count;
        int      ndf_count;
        int      ais_count;
        int      since_adjust;
        action_t action;
        bit      ndf_seen;
        int      adjust_count;
        string   fault;

        function new(bit sdh_mode, bit strict_mode);
            sdh = sdh_mode;
            strict = strict_mode;
            state = ST_LOP;
            offset = -1;
            candidate = -1;
            candidate_count = 0;
            invalid_count = 0;
            ndf_count = 0;
            ais_count = 0;
            since_adjust = 100;
            ndf_seen = 0;
            adjust_count = 0;
        endfunction

        // Returns the action that applies to this frame's payload positions
        function action_t step(logic [15:0] word, bit member);
            logic [3:0] flag;
            logic [9:0] value;
            bit         flag_set;
            bit         flag_normal;
            bit         ss_ok;
            int         i_flips;
            int         d_flips;

            flag = word[15:12];
            value = word[9:0];
            flag_set = (flag == 4'b1001) || (flag == 4'b0001) || (flag == 4'b1101) ||
                       (flag == 4'b1011) || (flag == 4'b1000);
            flag_normal = (flag == 4'b0110) || (flag == 4'b1110) || (flag == 4'b0010) ||
                          (flag == 4'b0100) || (flag == 4'b0111);
            ss_ok = !sdh || (word[11:10] == 2'b10);
            fault = "";
            action = ACT_NORMAL;
            if (since_adjust < 100) begin
                since_adjust++;
            end

            // AIS
            if (word == 16'hFFFF) begin
                ais_count++;
                invalid_count = 0;
                ndf_count = 0;
                candidate_count = 0;
                if (ais_count >= 3) begin
                    state = ST_AIS;
                end
                action = (state == ST_AIS) ? ACT_AIS : ACT_INVALID;
                return action;
            end
            ais_count = 0;

            // Concatenation indication
            if (flag_set && value == 10'h3FF) begin
                if (member) begin
                    state = ST_CONC;
                    return ACT_NORMAL;
                end
                fault = "concatenation indication on a primary timeslot";
                return count_invalid();
            end
            if (member) begin
                fault = "member timeslot without concatenation indication";
                return count_invalid();
            end

            // New data flag. NORM and AIS take it at once, but LOP is left
            // only by three equal normal pointers (the drop-side reader in
            // strict mode takes it from LOP too).
            if (flag_set && ss_ok) begin
                ndf_count++;
                candidate_count = 0;
                if (ndf_count >= 8) begin
                    state = ST_LOP;
                    return ACT_INVALID;
                end
                if (value <= 10'd782 && (state != ST_LOP || strict)) begin
                    state = ST_NORM;
                    offset = value;
                    invalid_count = 0;
                    since_adjust = 0;
                    ndf_seen = 1;
                    return ACT_NDF;
                end
                fault = $sformatf("invalid pointer word %04h", word);
                return count_invalid();
            end
            ndf_count = 0;

            if (!ss_ok || !flag_normal) begin
                fault = $sformatf("invalid pointer word %04h", word);
                candidate_count = 0;
                return count_invalid();
            end

            // Normal new data flag
            if (state == ST_NORM && value == offset) begin
                invalid_count = 0;
                candidate_count = 0;
                return ACT_NORMAL;
            end

            if (state == ST_NORM) begin
                i_flips = ones((value ^ offset[9:0]) & I_BITS);
                d_flips = ones((value ^ offset[9:0]) & D_BITS);

                // Three quiet frames must pass, so the fourth frame after the
                // last justification or NDF is the first that can move
                if (i_flips >= 3 && d_flips < 3 && since_adjust >= 4) begin
                    if (strict && (value ^ offset[9:0]) != I_BITS) begin
                        fault = "increment with bit errors";
                    end
                    offset = (offset + 1) % POSITIONS;
                    since_adjust = 0;
                    invalid_count = 0;
                    candidate_count = 0;
                    adjust_count++;
                    return ACT_INC;
                end
                if (d_flips >= 3 && i_flips < 3 && since_adjust >= 4) begin
                    if (strict && (value ^ offset[9:0]) != D_BITS) begin
                        fault = "decrement with bit errors";
                    end
                    offset = (offset + POSITIONS - 1) % POSITIONS;
                    since_adjust = 0;
                    invalid_count = 0;
                    candidate_count = 0;
                    adjust_count++;
                    return ACT_DEC;
                end
                if (i_flips >= 3 || d_flips >= 3) begin
                    fault = "justification within three frames of the last";
                end else begin
                    fault = $sformatf("pointer moved from %0d to %0d without a new data flag", offset, value);
                end
            end

            if (value > 10'd782) begin
                fault = $sformatf("invalid pointer word %04h", word);
                return count_invalid();
            end

            // New pointer acquisition
            if (candidate_count > 0 && value == candidate) begin
                candidate_count++;
            end else begin
                candidate = value;
                candidate_count = 1;
            end
            if (candidate_count >= 3) begin
                state = ST_NORM;
                offset = candidate;
                invalid_count = 0;
                candidate_count = 0;
                return ACT_NDF;
            end
            return count_invalid();
        endfunction

        function action_t count_invalid();
            invalid_count++;
            if (invalid_count >= 8) begin
                state = ST_LOP;
            end
            return ACT_INVALID;
        endfunction

        function void copy(pointer_reader other);
            sdh = other.sdh;
            strict = other.strict;
            state = other.state;
            offset = other.offset;
            candidate = other.candidate;
            candidate_count = other.candidate_count;
            invalid_count = other.invalid_count;
            ndf_count = other.ndf_count;
            ais_count = other.ais_count;
            since_adjust = other.since_adjust;
            action = other.action;
            ndf_seen = other.ndf_seen;
            adjust_count = other.adjust_count;
            fault = other.fault;
        endfunction
    endclass

    // ========================================================================
    // Line frame generator
    // ========================================================================

    class path_source;
        int         id;
        int         width;
        int         members[$];
        int         offset;
        action_t    action;
        int         ndf_offset;
        bit         ais;
        bit         invalid;
        bit         restart;
        int         spe_frame;
        int         spe_index;
        int         spe_length;
        logic [7:0] bip;
        logic [7:0] b3_error;
        logic [7:0] b3_error_every;
        logic [7:0] b3_sent[int];
        int         b3_flipped_bits;
        int         early_delay;
        int         early_direction;
        pointer_reader reader;

        function new(int primary, int path_width, int start_offset, bit sdh);
            id = primary;
            width = path_width;
            offset = start_offset;
            action = ACT_NDF;
            ndf_offset = start_offset;
            ais = 0;
            invalid = 0;
            restart = 1;
            spe_frame = -1;
            spe_index = 0;
            spe_length = POSITIONS * path_width;
            bip = 8'h00;
            b3_error = 8'h00;
            b3_error_every = 8'h00;
            b3_flipped_bits = 0;
            early_delay = -1;
            early_direction = 0;
            reader = new(sdh, 0);
        endfunction
    endclass

    class frame_generator;
        bit         stm4;
        bit         sdh;
        int         slots;
        int         row_bytes;
        int         row_words;
        int         frame_bytes;
        int         frame_words;
        int         frame_number;
        int         seed;

        path_source paths[int];
        path_source path_table[48];
        int         path_of_slot[48];
        int         member_of_slot[48];

        logic [7:0] current[];
        logic [7:0] following[];
        logic [1:0] flag_current[];
        logic [1:0] flag_following[];
        logic [7:0] line[];
        logic [7:0] scrambler[];

        logic [7:0] b1_value;
        logic [7:0] b2_value[48];
        logic [7:0] b1_error;
        logic [7:0] b2_error[48];
        int         b1_flipped_bits;
        int         b2_flipped_bits;
        int         framing_errors;
        int         framing_corrupt;

        // When set, every A1 byte but the two the framer checks gets a value
        // of its own
        bit         a1_marked;

        // Receive-side expectations, by frame number
        logic [7:0] toh_history[int][];
        int         poh_history[int][int];
        int         h3_poh_flag[int][int];
        int         j1_row[int][int];

        // Line serializer
        int         byte_position;
        logic [63:0] bit_buffer;
        int         bit_fill;
        int         words_sent;

        function new(bit stm4_mode, bit sdh_mode, int bit_offset, int seed_value);
            stm4 = stm4_mode;
            sdh = sdh_mode;
            seed = seed_value;
            slots = stm4 ? 12 : 48;
            row_bytes = COLUMNS * slots;
            row_words = row_bytes / 4;
            frame_bytes = ROWS * row_bytes;
            frame_words = frame_bytes / 4;
            frame_number = -1;
            following = new[frame_bytes];
            flag_following = new[frame_bytes];
            scrambler_sequence(scrambler, frame_bytes - 3 * slots);
            b1_value = 8'h00;
            b1_error = 8'h00;
            b1_flipped_bits = 0;
            b2_flipped_bits = 0;
            framing_errors = 0;
            framing_corrupt = 0;
            a1_marked = 1'b0;
            for (int t = 0; t < 48; t++) begin
                b2_value[t] = 8'h00;
                b2_error[t] = 8'h00;
                path_of_slot[t] = -1;
                member_of_slot[t] = 0;
            end
            byte_position = frame_bytes;
            bit_buffer = 64'h0;
            bit_fill = bit_offset % 32;
            words_sent = 0;
        endfunction

        // --------------------------------------------------------------------
        // Provisioning
        // --------------------------------------------------------------------

        function void add_sts1(int t, int offset);
            path_source path = new(t, 1, offset, sdh);
            path.members.push_back(t);
            paths[t] = path;
            path_table[t] = path;
            path_of_slot[t] = t;
            member_of_slot[t] = 0;
        endfunction

        function void add_sts3c(int group, int offset);
            int step = stm4 ? 4 : 16;
            path_source path = new(group, 3, offset, sdh);
            for (int m = 0; m < 3; m++) begin
                path.members.push_back(group + step * m);
                path_of_slot[group + step * m] = group;
                member_of_slot[group + step * m] = m;
            end
            paths[group] = path;
            path_table[group] = path;
        endfunction

        function void add_sts48c(int offset);
            path_source path = new(0, 48, offset, sdh);
            for (int t = 0; t < 48; t++) begin
                path.members.push_back(t);
                path_of_slot[t] = 0;
                member_of_slot[t] = t;
            end
            paths[0] = path;
            path_table[0] = path;
        endfunction

        // Mask of STS-3c groups for the STS3C register
        function logic [15:0] sts3c_mask();
            logic [15:0] mask = 16'h0;
            foreach (paths[id]) begin
                if (paths[id].width == 3) begin
                    mask[id] = 1'b1;
                end
            end
            return mask;
        endfunction

        // --------------------------------------------------------------------
        // Stimulus controls, applied from the next frame built
        // --------------------------------------------------------------------

        function void justify(int id, int direction);
            paths[id].action = (direction > 0) ? ACT_INC : ACT_DEC;
        endfunction

        // Justification pattern in the given frame after the next one built,
        // with the payload left in place
        function void early_justify(int id, int direction, int frames);
            paths[id].early_delay = frames;
            paths[id].early_direction = direction;
        endfunction

        function void new_pointer(int id, int offset);
            paths[id].action = ACT_NDF;
            paths[id].ndf_offset = offset;
        endfunction

        function void set_ais(int id, bit on);
            paths[id].ais = on;
            if (!on) begin
                paths[id].restart = 1;
                paths[id].action = ACT_NDF;
                paths[id].ndf_offset = paths[id].offset;
            end
        endfunction

        function void set_invalid(int id, bit on);
            paths[id].invalid = on;
        endfunction

        function void inject_b1(logic [7:0] mask);
            b1_error = mask;
        endfunction

        function void inject_b2(int t, logic [7:0] mask);
            b2_error[t] = mask;
        endfunction

        function void inject_b3(int id, logic [7:0] mask);
            paths[id].b3_error = mask;
        endfunction

        // Inverts the mask in every B3 byte from the next SPE on
        function void inject_b3_every(int id, logic [7:0] mask);
            paths[id].b3_error_every = mask;
        endfunction

        function void corrupt_framing(int frames);
            framing_corrupt = frames;
        endfunction

        // --------------------------------------------------------------------
        // Payload stream
        // --------------------------------------------------------------------

        function logic [7:0] expected_byte(int id, int frame, int index);
            return path_byte(path_table[id], frame, index);
        endfunction

        function logic [7:0] path_byte(path_source path, int frame, int index);
            int row_length = SPE_COLUMNS * path.width;
            if (index == 0) begin
                return {2'b01, frame[5:0]};
            end
            if (index == row_length) begin
                return path.b3_sent.exists(frame) ? path.b3_sent[frame] : 8'h00;
            end
            if (index == 2 * row_length) begin
                return C2_BYTE;
            end
            return pattern_byte(path.id, frame, index);
        endfunction

        // Next stream byte of a path. force_j1 starts a new SPE here.
        function logic [7:0] stream_byte(path_source path, bit force_j1, output bit is_spe, output bit is_j1);
            logic [7:0] value;
            is_spe = 1;
            is_j1 = 0;
            if (force_j1 || (path.spe_frame >= 0 && path.spe_index == path.spe_length)) begin
                path.spe_frame++;
                path.spe_index = 0;
                path.b3_sent[path.spe_frame] = path.bip ^ path.b3_error ^ path.b3_error_every;
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    path.b3_flipped_bits += path.b3_error[bit_index] ^ path.b3_error_every[bit_index];
                end
                path.b3_error = 8'h00;
                path.bip = 8'h00;
                is_j1 = 1;
            end
            if (path.spe_frame < 0 || path.spe_index >= path.spe_length) begin
                return 8'h00;
            end
            value = path_byte(path, path.spe_frame, path.spe_index);
            path.spe_index++;
            path.bip ^= value;
            return value;
        endfunction

        // --------------------------------------------------------------------
        // Frame construction
        // --------------------------------------------------------------------

        function int index_of(int row, int column, int t);
            return row * row_bytes + column * slots + t;
        endfunction

        function logic [7:0] toh_default(int frame, int row, int column, int t);
            if (row == 0) begin
                if (column == 0 && a1_marked && t < slots - 2) return pattern_byte(2000 + seed, frame, t);
                if (column == 0) return A1_BYTE;
                if (column == 1) return A2_BYTE;
                return t[7:0] + 8'h01;
            end
            if (row == 2 && t == 0 && column == 0) return frame[7:0];
            if (row == 2 && t == 0 && column == 1) return frame[15:8];
            return pattern_byte(1000 + seed, frame, index_of(row, column, t));
        endfunction

        function void place(bit next_frame, int index, logic [7:0] value, logic [1:0] flag);
            if (next_frame) begin
                following[index] = value;
                flag_following[index] = flag;
            end else begin
                current[index] = value;
                flag_current[index] = flag;
            end
        endfunction

        function void build_frame();
            int unsigned sum;
            frame_number++;
            current = following;
            flag_current = flag_following;
            following = new[frame_bytes];
            flag_following = new[frame_bytes];

            // Transport overhead
            for (int row = 0; row < ROWS; row++) begin
                for (int column = 0; column < 3; column++) begin
                    for (int t = 0; t < slots; t++) begin
                        current[index_of(row, column, t)] = toh_default(frame_number, row, column, t);
                        flag_current[index_of(row, column, t)] = 2'b00;
                    end
                end
            end

            // Pointers and payload of every path
            foreach (paths[id]) begin
                build_path(paths[id]);
            end

            // B2 of the previous frame, then B1
            for (int t = 0; t < slots; t++) begin
                current[index_of(4, 0, t)] = b2_value[t] ^ b2_error[t];
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    b2_flipped_bits += b2_error[t][bit_index];
                end
                b2_error[t] = 8'h00;
            end
            current[index_of(1, 0, 0)] = b1_value ^ b1_error;
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                b1_flipped_bits += b1_error[bit_index];
            end
            b1_error = 8'h00;

            for (int t = 0; t < slots; t++) begin
                b2_value[t] = 8'h00;
            end
            for (int index = 3 * row_bytes; index < frame_bytes; index++) begin
                b2_value[index % slots] ^= current[index];
            end
            for (int index = 0; index < 3 * row_bytes; index++) begin
                if ((index % row_bytes) >= 3 * slots) begin
                    b2_value[index % slots] ^= current[index];
                end
            end

            // Captured overhead as the receiver sees it
            toh_history[frame_number] = new[ROWS * 3 * slots];
            for (int row = 0; row < ROWS; row++) begin
                for (int x = 0; x < 3 * slots; x++) begin
                    toh_history[frame_number][row * 3 * slots + x] = current[row * row_bytes + x];
                end
            end
            if (toh_history.exists(frame_number - 16)) begin
                toh_history.delete(frame_number - 16);
            end

            // Scrambling and B1 of this frame
            line = current;
            for (int index = 3 * slots; index < frame_bytes; index++) begin
                line[index] = current[index] ^ scrambler[index - 3 * slots];
            end
            b1_value = 8'h00;
            foreach (line[index]) begin
                b1_value ^= line[index];
            end

            if (framing_corrupt > 0) begin
                line[0] = 8'h00;
                line[slots] = 8'h00;
                framing_corrupt--;
            end
        endfunction

        function void build_path(path_source path);
            logic [15:0] word;
            action_t     act;
            int          j1_position;
            int          first;
            bit          is_spe;
            bit          is_j1;
            logic [7:0]  value;
            logic [9:0]  early_mask;

            early_mask = 10'h000;
            if (path.early_delay == 0) begin
                early_mask = (path.early_direction > 0) ? I_BITS : D_BITS;
            end
            if (path.early_delay >= 0) begin
                path.early_delay--;
            end

            act = path.action;
            if (path.ais) begin
                act = ACT_AIS;
            end else if (path.invalid) begin
                act = ACT_INVALID;
            end
            path.action = ACT_NORMAL;

            j1_position = path.offset;
            case (act)
                ACT_NORMAL:  word = pointer_word(NDF_NORMAL, sdh, path.offset[9:0] ^ early_mask);
                ACT_INC:     begin
                    word = pointer_word(NDF_NORMAL, sdh, path.offset[9:0] ^ I_BITS);
                    path.offset = (path.offset + 1) % POSITIONS;
                    j1_position = path.offset;
                end
                ACT_DEC:     begin
                    word = pointer_word(NDF_NORMAL, sdh, path.offset[9:0] ^ D_BITS);
                    j1_position = path.offset - 1;
                    path.offset = (path.offset + POSITIONS - 1) % POSITIONS;
                end
                ACT_NDF:     begin
                    word = pointer_word(NDF_SET, sdh, path.ndf_offset[9:0]);
                    path.offset = path.ndf_offset;
                    j1_position = path.offset;
                end
                ACT_AIS:     word = 16'hFFFF;
                default:     word = pointer_word(NDF_NORMAL, sdh, 10'd1000);
            endcase
            void'(path.reader.step(word, 0));

            // H1, H2 and H3
            current[index_of(3, 0, path.members[0])] = word[15:8];
            current[index_of(3, 1, path.members[0])] = word[7:0];
            for (int m = 1; m < path.width; m++) begin
                current[index_of(3, 0, path.members[m])] = concat_word(sdh) >> 8;
                current[index_of(3, 1, path.members[m])] = concat_word(sdh) & 16'hFF;
            end
            for (int m = 0; m < path.width; m++) begin
                current[index_of(3, 2, path.members[m])] = (act == ACT_AIS) ? 8'hFF : 8'h00;
            end

            // Payload positions in transport order
            first = (act == ACT_DEC) ? -1 : 0;
            for (int position = first; position < POSITIONS; position++) begin
                int  row;
                int  column;
                bit  next_frame;
                row = (position < 0) ? 3 : 3 + position / SPE_COLUMNS;
                column = (position < 0) ? 2 : 3 + position % SPE_COLUMNS;
                next_frame = (row >= ROWS);
                if (next_frame) begin
                    row -= ROWS;
                end
                for (int m = 0; m < path.width; m++) begin
                    int  index;
                    bit  force_j1;
                    index = index_of(row, column, path.members[m]);
                    if (act == ACT_AIS) begin
                        place(next_frame, index, 8'hFF, 2'b00);
                        continue;
                    end
                    if (act == ACT_INC && position == 0) begin
                        place(next_frame, index, 8'h00, 2'b00);
                        continue;
                    end
                    force_j1 = 0;
                    if (m == 0 && position == j1_position && (act == ACT_NDF || path.restart)) begin
                        force_j1 = 1;
                        path.restart = 0;
                    end
                    value = stream_byte(path, force_j1, is_spe, is_j1);
                    place(next_frame, index, value, {is_j1, 1'b1});
                    if (m == 0 && act != ACT_INVALID && position == j1_position && !is_j1 && path.spe_frame >= 0) begin
                        $error("model: path %0d J1 not at pointer %0d in frame %0d", path.id, j1_position, frame_number);
                    end
                    if (is_spe && m == 0 && path.spe_frame >= 0 &&
                        (path.spe_index - 1) % (SPE_COLUMNS * path.width) == 0) begin
                        int frame_of_byte = frame_number + (next_frame ? 1 : 0);
                        if (position < 0) begin
                            h3_poh_flag[frame_of_byte][path.members[0]] = 1;
                        end else begin
                            poh_history[frame_of_byte][row * 48 + path.members[0]] = value;
                        end
                        if (is_j1) begin
                            j1_row[frame_of_byte][path.members[0]] = row;
                        end
                    end
                end
            end
            if (act == ACT_AIS) begin
                path.restart = 1;
            end
        endfunction

        // --------------------------------------------------------------------
        // Line serializer
        // --------------------------------------------------------------------

        function logic [7:0] next_byte();
            if (byte_position >= frame_bytes) begin
                build_frame();
                byte_position = 0;
            end
            return line[byte_position++];
        endfunction

        function logic [31:0] next_word();
            logic [31:0] word;
            while (bit_fill < 32) begin
                bit_buffer = (bit_buffer << 8) | next_byte();
                bit_fill += 8;
            end
            word = bit_buffer >> (bit_fill - 32);
            bit_fill -= 32;
            words_sent++;
            return word;
        endfunction

        // Row of the frame now on the line
        function int line_row();
            return byte_position / row_bytes;
        endfunction

        // Unscrambled word of the frame last built, in drop-bus form
        function void drop_form_word(int word_index, output logic [31:0] data,
                                     output logic [3:0] valid, output logic [3:0] j1);
            for (int lane = 0; lane < 4; lane++) begin
                int index = 4 * word_index + lane;
                int row = index / row_bytes;
                int column = (index % row_bytes) / slots;
                logic [7:0] value = current[index];
                if (column < 3 && !flag_current[index][0]) begin
                    if (!(row == 3 && column < 2)) begin
                        value = (row == 3 && current[index] == 8'hFF) ? 8'hFF : 8'h00;
                    end
                end
                data[31 - 8 * lane -: 8] = value;
                valid[lane] = flag_current[index][0];
                j1[lane] = flag_current[index][1];
            end
        endfunction
    endclass

    // ========================================================================
    // Drop-bus checker
    // ========================================================================

    class drop_path;
        int            primary;
        int            width;
        int            members[$];
        int            source;
        bit            expect_traffic;
        pointer_reader reader;
        logic [15:0]   word;
        action_t       action_now;
        int            offset_now;
        bit            ais_now;
        action_t       action_before;
        int            offset_before;
        bit            ais_before;
        bit            valid_before;
        bit            valid_now;
        bit            locked;
        bit            resync;
        int            frame;
        int            index;
        int            spe_length;
        int            lock_count;
        int            bytes_matched;
        int            ndf_frames;
        int            last_ndf_frame;
        int            ais_frames;
        int            increments;
        int            decrements;
        logic [15:0]   switch_word;
        bit            switch_seen;
        logic [15:0]   second_word;
        bit            second_seen;
        int            pending_source;
        bit            remap_queued;
        bit            remap_pending;
        bit            blind;
        bit            moved;
        bit            same_pointer;
        bit            ignore;
        bit            returning;
        realtime       lock_time;

        // Stream state of the source path carried here, which moves with the
        // source when the map switches
        function void take_stream(drop_path donor);
            reader.copy(donor.reader);
            word = donor.word;
            action_now = donor.action_now;
            offset_now = donor.offset_now;
            ais_now = donor.ais_now;
            action_before = donor.action_before;
            offset_before = donor.offset_before;
            ais_before = donor.ais_before;
            valid_before = donor.valid_before;
            valid_now = donor.valid_now;
            locked = donor.locked;
            resync = donor.resync;
            frame = donor.frame;
            index = donor.index;
            returning = donor.returning;
        endfunction

        function drop_path snapshot();
            drop_path copy = new();
            copy.width = width;
            copy.source = source;
            copy.reader = new(reader.sdh, reader.strict);
            copy.take_stream(this);
            return copy;
        endfunction
    endclass

    class drop_checker;
        frame_generator source;
        bit         stm4;
        bit         sdh;
        int         slots;
        int         row_words;
        int         frame_words;
        int         word_index;
        int         frames;
        drop_path   paths[$];
        int         path_of_slot[48];
        int         member_of_slot[48];
        bit         enabled;
        int         errors;
        int         error_prints;
        bit         window_open;
        longint     window_cycles;
        longint     matched_cycles;
        longint     bytes_checked;
        longint     stuff_checked;
        int         switch_frame;
        longint     switch_bytes;
        bit         cycle_ok;
        realtime    first_match_time;
        bit         first_match_seen;
        logic [7:0] member_h1[48];
        bit         switch_request;
        bit         switch_watch;
        int         at_row;
        int         at_column;
        realtime    first_valid_time;
        realtime    first_j1_time;

        function new(frame_generator generator, bit sdh_mode);
            source = generator;
            stm4 = generator.stm4;
            sdh = sdh_mode;
            slots = stm4 ? 12 : 48;
            row_words = COLUMNS * slots / 4;
            frame_words = ROWS * row_words;
            word_index = -1;
            frames = 0;
            enabled = 0;
            errors = 0;
            error_prints = 0;
            window_open = 0;
            window_cycles = 0;
            matched_cycles = 0;
            bytes_checked = 0;
            stuff_checked = 0;
            switch_frame = -1;
            switch_bytes = 0;
            first_match_seen = 0;
            first_valid_time = 0;
            first_j1_time = 0;
            for (int t = 0; t < 48; t++) begin
                path_of_slot[t] = -1;
                member_of_slot[t] = 0;
            end
        endfunction

        // Drop path d0 carries source path id (or is unequipped, id < 0)
        function void add_path(int width, int drop_first, int id);
            drop_path path = new();
            int step = (width == 3) ? (stm4 ? 4 : 16) : 1;
            path.primary = drop_first;
            path.width = width;
            path.source = id;
            path.expect_traffic = (id >= 0);
            path.reader = new(sdh, 1);
            path.spe_length = POSITIONS * width;
            path.locked = 0;
            path.resync = 0;
            path.lock_count = 0;
            path.bytes_matched = 0;
            path.ndf_frames = 0;
            path.last_ndf_frame = -1;
            path.ais_frames = 0;
            path.increments = 0;
            path.decrements = 0;
            path.switch_word = 16'h0;
            path.switch_seen = 0;
            path.second_word = 16'h0;
            path.second_seen = 0;
            path.pending_source = -1;
            path.remap_queued = 0;
            path.remap_pending = 0;
            path.blind = 0;
            path.moved = 0;
            path.same_pointer = 0;
            path.ignore = 0;
            path.returning = 0;
            path.lock_time = 0;
            path.action_now = ACT_INVALID;
            path.action_before = ACT_INVALID;
            path.offset_now = -1;
            path.offset_before = -1;
            path.ais_now = 0;
            path.ais_before = 0;
            path.valid_now = 0;
            path.valid_before = 0;
            for (int m = 0; m < width; m++) begin
                path.members.push_back(drop_first + step * m);
                path_of_slot[drop_first + step * m] = paths.size();
                member_of_slot[drop_first + step * m] = m;
            end
            paths.push_back(path);
        endfunction

        // New source of a drop path (id < 0 for unequipped), taken at the
        // frame start that follows switch_request
        function void remap(int drop_first, int id);
            drop_path path = paths[path_of_slot[drop_first]];
            path.pending_source = id;
            path.remap_queued = 1;
        endfunction

        // The new map holds from the first word of the frame. A source that
        // was carried before brings its stream state, so rows 0 to 2 continue
        // its SPE. Without one the drop path waits for the new data flag.
        function void apply_switch();
            drop_path donor[int];
            foreach (paths[p]) begin
                if (paths[p].source >= 0 && !donor.exists(paths[p].source)) begin
                    donor[paths[p].source] = paths[p].snapshot();
                end
            end
            foreach (paths[p]) begin
                drop_path path = paths[p];
                path.switch_seen = 0;
                path.second_seen = 0;
                path.moved = 0;
                path.same_pointer = 0;
                if (!path.remap_queued) continue;
                path.remap_queued = 0;
                path.remap_pending = 1;
                path.blind = 0;
                if (path.pending_source < 0) begin
                    path.source = -1;
                    path.expect_traffic = 0;
                    path.locked = 0;
                    path.returning = 0;
                    path.ais_before = 1;
                    path.valid_before = 0;
                end else if (donor.exists(path.pending_source) && donor[path.pending_source].width == path.width) begin
                    int old_offset = path.reader.offset;
                    bit old_norm = (path.reader.state == ST_NORM);
                    path.take_stream(donor[path.pending_source]);
                    path.same_pointer = old_norm && path.reader.state == ST_NORM && path.reader.offset == old_offset;
                    path.source = path.pending_source;
                    path.expect_traffic = 1;
                    path.moved = 1;
                end else begin
                    path.blind = 1;
                    path.locked = 0;
                end
            end
            switch_watch = 1;
            switch_frame = frames;
        endfunction

        function drop_path path_at(int drop_first);
            return paths[path_of_slot[drop_first]];
        endfunction

        function void fault(string text);
            errors++;
            cycle_ok = 0;
            if (error_prints < 20) begin
                error_prints++;
                $display("[%0t] drop checker: %s", $realtime, text);
            end
        endfunction

        function bit all_locked();
            foreach (paths[p]) begin
                if (paths[p].expect_traffic && !paths[p].locked) begin
                    return 0;
                end
            end
            return 1;
        endfunction

        function void resync_all();
            word_index = -1;
            foreach (paths[p]) begin
                paths[p].locked = 0;
            end
        endfunction

        function void sample(logic [31:0] data, logic [3:0] valid, logic [3:0] j1, logic fsync);
            int row;
            int row_word;
            if (fsync) begin
                if (word_index >= 0 && word_index != frame_words) begin
                    if (enabled) fault($sformatf("frame sync after %0d words", word_index));
                end
                word_index = 0;
                frames++;
                start_frame();
                if (switch_request) begin
                    switch_request = 0;
                    apply_switch();
                end
            end else if (word_index == frame_words) begin
                if (enabled) fault("frame sync missing");
                word_index = 0;
                frames++;
                start_frame();
            end
            if (word_index < 0) begin
                return;
            end
            cycle_ok = 1;
            row = word_index / row_words;
            row_word = word_index % row_words;
            if (valid != 4'h0 && first_valid_time == 0) first_valid_time = $realtime;
            if (j1 != 4'h0 && first_j1_time == 0) first_j1_time = $realtime;
            for (int lane = 0; lane < 4; lane++) begin
                check_byte(row, 4 * row_word + lane, data[31 - 8 * lane -: 8], valid[lane], j1[lane]);
            end
            if (window_open) begin
                window_cycles++;
                if (cycle_ok) begin
                    matched_cycles++;
                end
            end
            word_index++;
        endfunction

        function void start_frame();
            foreach (paths[p]) begin
                paths[p].action_before = paths[p].action_now;
                paths[p].offset_before = paths[p].offset_now;
                paths[p].ais_before = paths[p].ais_now;
                paths[p].valid_before = paths[p].valid_now;
            end
        endfunction

        function void check_byte(int row, int byte_in_row, logic [7:0] value, logic valid, logic j1);
            int       t = byte_in_row % slots;
            int       column = byte_in_row / slots;
            drop_path path;
            int       member;
            int       position;
            bit       earlier;
            action_t  action;
            int       offset;
            bit       ais;
            bit       space_valid;

            if (path_of_slot[t] < 0) begin
                return;
            end
            at_row = row;
            at_column = column;
            path = paths[path_of_slot[t]];
            member = member_of_slot[t];
            if (path.ignore && !(row == 3 && column < 2)) begin
                return;
            end

            // Transport overhead
            if (column < 3) begin
                if (row == 3 && column == 0) begin
                    if (member > 0) begin
                        member_h1[t] = value;
                    end else begin
                        path.word[15:8] = value;
                    end
                    expect_idle(path, valid, j1, "H1");
                    return;
                end
                if (row == 3 && column == 1) begin
                    expect_idle(path, valid, j1, "H2");

                    // Members follow their primary in column order, so both
                    // member bytes are judged after the primary's word.
                    if (member > 0) begin
                        check_member(path, member_h1[t], 1);
                        check_member(path, value, 0);
                        return;
                    end
                    path.word[7:0] = value;
                    read_pointer(path, t);
                    return;
                end
                if (row == 3 && column == 2 && path.action_now == ACT_DEC && path.valid_now) begin
                    payload_byte(path, member, -1, ACT_DEC, path.offset_now, value, valid, j1);
                    return;
                end
                if (row == 3 && column == 2 && path.ais_now) begin
                    if (enabled && value != 8'hFF) fault($sformatf("timeslot %0d H3 %02h under AIS", t, value));
                    expect_idle(path, valid, j1, "H3");
                    return;
                end
                if (enabled && value != 8'h00) begin
                    fault($sformatf("timeslot %0d overhead row %0d column %0d is %02h", t, row, column, value));
                end
                expect_idle(path, valid, j1, "overhead");
                return;
            end

            // Payload area: rows 0-2 belong to the previous frame's pointer
            earlier = (row < 3);

            // A source first carried at a map switch has no known stream
            // until its new data flag, so rows 0-2 of the switch frame are
            // skipped and the path unlocked.
            if (earlier && path.blind) begin
                path.locked = 0;
                cycle_ok = 0;
                return;
            end
            position = earlier ? (row + 6) * SPE_COLUMNS + column - 3 : (row - 3) * SPE_COLUMNS + column - 3;
            action = earlier ? path.action_before : path.action_now;
            offset = earlier ? path.offset_before : path.offset_now;
            ais = earlier ? path.ais_before : path.ais_now;
            space_valid = earlier ? path.valid_before : path.valid_now;
            if (ais) begin
                // A returning path starts at its J1 in an SPE column and sends
                // its NDF in the next H1, so the rest of an AIS frame may
                // already carry its payload.
                if (path.returning && valid) begin
                    return;
                end
                if (enabled && value != 8'hFF) fault($sformatf("timeslot %0d payload %02h under AIS", t, value));
                expect_idle(path, valid, j1, "AIS payload");
                return;
            end
            if (!space_valid) begin
                return;
            end
            if (action == ACT_INC && position == 0) begin
                expect_idle(path, valid, j1, "positive stuff");
                return;
            end
            payload_byte(path, member, position, action, offset, value, valid, j1);
        endfunction

        function void expect_idle(drop_path path, logic valid, logic j1, string where);
            if (enabled && !path.ignore && (valid || j1)) begin
                fault($sformatf("drop path %0d valid/j1 high in %s", path.primary, where));
            end
        endfunction

        function void check_member(drop_path path, logic [7:0] value, bit first_byte);
            logic [15:0] ci = concat_word(sdh);
            if (!enabled || path.ignore) return;
            if (path.ais_now) begin
                if (value != 8'hFF) fault($sformatf("member of %0d shows %02h under AIS", path.primary, value));
                return;
            end
            if (first_byte && value[7:4] != NDF_SET) fault($sformatf("member H1 %02h of path %0d", value, path.primary));
            if (first_byte && value[1:0] != 2'b11) fault($sformatf("member H1 %02h of path %0d", value, path.primary));
            if (!first_byte && value != 8'hFF) fault($sformatf("member H2 %02h of path %0d", value, path.primary));
            if (first_byte && sdh && value[3:2] != ci[11:10]) fault("member H1 ss bits");
        endfunction

        function void read_pointer(drop_path path, int t);
            action_t action;
            bit      first;
            bit      prior_norm;
            int      prior_offset;
            if (path.word == 16'hFFFF) begin
                path.ais_frames++;
            end

            // First and second pointer of every path after a map switch. A
            // remapped path must show its new data flag (or AIS when
            // unequipped) in the first.
            first = switch_watch && !path.switch_seen;
            if (first) begin
                path.switch_word = path.word;
                path.switch_seen = 1;
            end else if (switch_watch && !path.second_seen) begin
                path.second_word = path.word;
                path.second_seen = 1;
            end
            if (path.remap_pending && (first || path.blind) && (path.word == 16'hFFFF) == (path.pending_source < 0) &&
                (path.word == 16'hFFFF || path.word[15:12] == NDF_SET)) begin
                if (path.blind) begin
                    path.source = path.pending_source;
                    path.expect_traffic = 1;
                    path.locked = 0;
                    path.blind = 0;
                end
                path.remap_pending = 0;
            end

            // An NDF that repeats the offset of a locked path, as at a map
            // switch, keeps the byte count
            prior_norm = (path.reader.state == ST_NORM);
            prior_offset = path.reader.offset;
            action = path.reader.step(path.word, 0);
            if (action == ACT_INC) path.increments++;
            if (action == ACT_DEC) path.decrements++;
            path.action_now = action;
            path.offset_now = path.reader.offset;
            path.ais_now = (path.word == 16'hFFFF);
            path.valid_now = (path.reader.state == ST_NORM) && !path.ais_now && action != ACT_INVALID;
            if (action == ACT_NDF) begin
                path.ndf_frames++;
                path.last_ndf_frame = frames;
                if (!(path.locked && prior_norm && prior_offset == path.reader.offset)) begin
                    path.resync = 1;
                    path.locked = 0;
                end
            end
            if (!path.ais_now) begin
                path.returning = 0;
            end
            if (path.ais_now) begin
                path.locked = 0;
                if (enabled && path.expect_traffic && !path.ignore && !path.returning) begin
                    fault($sformatf("drop path %0d carries AIS where traffic is expected", path.primary));
                end
                return;
            end
            if (enabled && !path.expect_traffic && !path.ignore) begin
                fault($sformatf("drop path %0d pointer %04h where AIS is expected", path.primary, path.word));
            end
            if (enabled && !path.ignore && path.reader.fault != "") begin
                fault($sformatf("drop path %0d: %s", path.primary, path.reader.fault));
            end
        endfunction

        function void payload_byte(drop_path path, int member, int position, action_t action, int offset,
                                   logic [7:0] value, logic valid, logic j1);
            bit         at_pointer;
            bit         by_count;
            bit         start;
            logic [7:0] expected;
            bit         stuff;
            int         newest;

            if (enabled && !valid) begin
                fault($sformatf("drop path %0d valid low at position %0d", path.primary, position));
            end
            if (path.source < 0 || path.ignore) begin
                return;
            end

            // J1 from the pointer and from the byte count
            at_pointer = (member == 0) && (position == offset);
            by_count = path.locked && path.index == path.spe_length;
            start = 0;
            if (at_pointer) begin
                if (path.locked && !by_count && !path.resync) begin
                    if (enabled) fault($sformatf("drop path %0d J1 at pointer %0d but %0d of %0d bytes sent",
                                                 path.primary, offset, path.index, path.spe_length));
                end
                start = 1;
            end else if (by_count) begin
                if (!(position == -1 && action == ACT_DEC && offset == POSITIONS - 1)) begin
                    if (enabled) fault($sformatf("drop path %0d SPE ended at position %0d, pointer %0d",
                                                 path.primary, position, offset));
                end
                start = 1;
            end
            if (start && member != 0) begin
                start = 0;
            end
            if (enabled && (j1 != start)) begin
                fault($sformatf("drop path %0d j1 %0b at position %0d, expected %0b", path.primary, j1, position, start));
            end

            if (start) begin
                newest = source.paths[path.source].spe_frame;
                if (value[7:6] != 2'b01) begin
                    if (enabled) fault($sformatf("drop path %0d J1 byte %02h", path.primary, value));
                    path.locked = 0;
                    return;
                end
                if (path.locked && !path.resync) begin
                    path.frame++;
                end else begin
                    path.frame = newest - ((newest - value[5:0]) & 63);
                    path.lock_count++;
                    path.lock_time = $realtime;
                end
                path.locked = 1;
                path.resync = 0;
                path.index = 0;
            end
            if (!path.locked) begin
                if (path.expect_traffic) begin
                    cycle_ok = 0;
                end
                return;
            end
            if (path.index >= path.spe_length) begin
                if (enabled) fault($sformatf("drop path %0d SPE overrun", path.primary));
                path.locked = 0;
                return;
            end
            expected = source.expected_byte(path.source, path.frame, path.index);
            stuff = fixed_stuff(path.width, path.index);
            bytes_checked++;
            if (stuff) stuff_checked++;
            if (at_row < 3 && path.moved && frames == switch_frame) switch_bytes++;
            if (value != expected) begin
                string kind = stuff ? "fixed stuff byte" : "byte";
                if (enabled) fault($sformatf("drop path %0d (source %0d) row %0d column %0d: SPE %0d %s %0d is %02h, expected %02h",
                                             path.primary, path.source, at_row, at_column, path.frame,
                                             kind, path.index, value, expected));
            end else begin
                path.bytes_matched++;
                if (!first_match_seen && path.index > 0) begin
                    first_match_seen = 1;
                    first_match_time = $realtime;
                end
            end
            path.index++;
        endfunction
    endclass

endpackage
